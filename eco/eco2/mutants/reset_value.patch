Deliberate test fault: USER_CTRL.user_off resets to 1000.
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -90,7 +90,7 @@ module fdic_regs (
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            user_off <= 4'd0;
+            user_off <= 4'b1000;
         end else if (user_write) begin
             user_off <= acc_wdata[7:4];
         end
