Deliberate test fault: CTRL.user_off resets to 1000.
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -80,7 +80,7 @@ module fdic_regs (
         if (!rst_n) begin
             enable <= 1'b0;
             antenna_off <= 4'd0;
-            user_off <= 4'd0;
+            user_off <= 4'b1000;
         end else if (ctrl_write) begin
             enable <= acc_wdata[0];
             antenna_off <= acc_wdata[7:4];
