Deliberate test fault: USER_CTRL.user_off read back in bits 11:8.
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -187,7 +187,7 @@ module fdic_regs (
             A_COEF_DROP: acc_rdata = {16'd0, coef_drops};
             A_EXCLUDE:   acc_rdata = excludes;
             A_OUT_DROP:  acc_rdata = {lost_blocks, zero_blocks};
-            A_USER_CTRL: acc_rdata = {24'd0, user_off, 4'd0};
+            A_USER_CTRL: acc_rdata = {20'd0, user_off, 8'd0};
             default: begin
                 acc_rdata = 32'd0;
                 acc_err = 1'b1;
