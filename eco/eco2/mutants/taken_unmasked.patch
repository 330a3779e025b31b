Deliberate test fault: users_taken without the take mask.
diff --git a/rtl/fdic_spec_buffer.v b/rtl/fdic_spec_buffer.v
--- a/rtl/fdic_spec_buffer.v
+++ b/rtl/fdic_spec_buffer.v
@@ -261,7 +261,7 @@ module fdic_spec_buffer (
             users_taken <= 4'd0;
         end else begin
             inuse_bank <= take_bank;
-            users_taken <= take_valid & ~user_off;
+            users_taken <= take_valid;
         end
     end
 
