Deliberate test fault: an off user still holds up the MAC start.
diff --git a/rtl/fdic_spec_buffer.v b/rtl/fdic_spec_buffer.v
--- a/rtl/fdic_spec_buffer.v
+++ b/rtl/fdic_spec_buffer.v
@@ -242,7 +242,7 @@ module fdic_spec_buffer (
 
     always @(*) begin
         for (r = 0; r < 4; r = r + 1) begin
-            users_ready_next[r] = (slot_state[4*r +: 2] == READY) | (slot_state[4*r+2 +: 2] == READY) | user_off_next[r];
+            users_ready_next[r] = (slot_state[4*r +: 2] == READY) | (slot_state[4*r+2 +: 2] == READY);
         end
     end
 
