Deliberate test fault: USER_CTRL.user_off is not cleared by the core reset.
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -88,10 +88,8 @@ module fdic_regs (
     // prediction one cycle ahead sees a write of this cycle.
     assign user_off_next = user_write ? acc_wdata[7:4] : user_off;
 
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            user_off <= 4'd0;
-        end else if (user_write) begin
+    always @(posedge clk) begin
+        if (user_write) begin
             user_off <= acc_wdata[7:4];
         end
     end
