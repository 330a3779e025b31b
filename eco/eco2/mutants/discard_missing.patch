Deliberate test fault: an off user's words are written to its slots.
diff --git a/rtl/fdic_spec_buffer.v b/rtl/fdic_spec_buffer.v
--- a/rtl/fdic_spec_buffer.v
+++ b/rtl/fdic_spec_buffer.v
@@ -63,7 +63,7 @@ module fdic_spec_buffer (
         if (!rst_n) begin
             in_valid <= 1'b0;
         end else begin
-            in_valid <= accept & ~port_user_off;
+            in_valid <= accept;
         end
     end
 
