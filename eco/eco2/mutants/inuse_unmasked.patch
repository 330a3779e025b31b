Deliberate test fault: inuse_valid without the take mask, so an off user's slot is read.
diff --git a/rtl/fdic_spec_buffer.v b/rtl/fdic_spec_buffer.v
--- a/rtl/fdic_spec_buffer.v
+++ b/rtl/fdic_spec_buffer.v
@@ -226,7 +226,7 @@ module fdic_spec_buffer (
             late_seen <= late_bits;
             late_inc <= late_total;
             if (mac_go) begin
-                inuse_valid <= take_valid & ~user_off;
+                inuse_valid <= take_valid;
             end else if (mac_end) begin
                 inuse_valid <= 4'd0;
             end
