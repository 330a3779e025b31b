Deliberate test fault: the next value of CTRL.user_off taken from wdata[10:7].
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -74,7 +74,7 @@ module fdic_regs (
     // Control
     // The spectrum buffer reads user_off's next value, so that the MAC-start
     // prediction one cycle ahead sees a write of this cycle.
-    assign user_off_next = ctrl_write ? acc_wdata[11:8] : user_off;
+    assign user_off_next = ctrl_write ? acc_wdata[10:7] : user_off;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
