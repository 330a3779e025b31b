Deliberate test fault: the take masks use the bit after the writes of m - 1.
diff --git a/rtl/fdic_spec_buffer.v b/rtl/fdic_spec_buffer.v
--- a/rtl/fdic_spec_buffer.v
+++ b/rtl/fdic_spec_buffer.v
@@ -226,7 +226,7 @@ module fdic_spec_buffer (
             late_seen <= late_bits;
             late_inc <= late_total;
             if (mac_go) begin
-                inuse_valid <= take_valid & ~user_off;
+                inuse_valid <= take_valid & ~user_off_next;
             end else if (mac_end) begin
                 inuse_valid <= 4'd0;
             end
