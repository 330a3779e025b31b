Deliberate test fault: an access to 02C ends without pslverr.
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -188,6 +188,7 @@ module fdic_regs (
             A_EXCLUDE:   acc_rdata = excludes;
             A_OUT_DROP:  acc_rdata = {lost_blocks, zero_blocks};
             A_USER_CTRL: acc_rdata = {24'd0, user_off, 4'd0};
+            10'd11:      acc_rdata = 32'd0;
             default: begin
                 acc_rdata = 32'd0;
                 acc_err = 1'b1;
