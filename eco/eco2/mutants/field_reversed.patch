Deliberate test fault: USER_CTRL.user_off loaded with its bits in reverse order.
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -92,7 +92,7 @@ module fdic_regs (
         if (!rst_n) begin
             user_off <= 4'd0;
         end else if (user_write) begin
-            user_off <= acc_wdata[7:4];
+            user_off <= {acc_wdata[4], acc_wdata[5], acc_wdata[6], acc_wdata[7]};
         end
     end
 
