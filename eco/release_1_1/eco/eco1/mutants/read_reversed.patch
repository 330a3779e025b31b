Deliberate test fault: CTRL[7:4] reads antenna_off in reversed bit order.
diff -ruN a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -161,7 +161,7 @@
         acc_err = 1'b0;
         case (acc_addr)
             A_ID:        acc_rdata = ID_VALUE;
-            A_CTRL:      acc_rdata = {24'd0, antenna_off, 3'd0, enable};
+            A_CTRL:      acc_rdata = {24'd0, antenna_off[0], antenna_off[1], antenna_off[2], antenna_off[3], 3'd0, enable};
             A_STATUS:    acc_rdata = {15'd0, last_deadline, coef_ok, last_frame_ok, users_taken, last_mask};
             A_EXPONENT:  acc_rdata = {12'd0, last_ifft_exp, last_fft_exp};
             A_BLOCKS:    acc_rdata = {16'd0, blocks};
