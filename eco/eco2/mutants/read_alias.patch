Deliberate test fault: USER_CTRL read decode on address bits 5:2 alone, so 068 and 428 read it.
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -176,7 +176,7 @@ module fdic_regs (
     // Read decode
     always @* begin
         acc_err = 1'b0;
-        case (acc_addr)
+        case ((acc_addr[3:0] == 4'd10) ? 10'd10 : acc_addr)
             A_ID:        acc_rdata = ID_VALUE;
             A_CTRL:      acc_rdata = {24'd0, antenna_off, 3'd0, enable};
             A_STATUS:    acc_rdata = {15'd0, last_deadline, coef_ok, last_frame_ok, users_taken, last_mask};
