Deliberate test fault: an off user's pair-127 word is held as any other.
diff --git a/rtl/fdic_spec_buffer.v b/rtl/fdic_spec_buffer.v
--- a/rtl/fdic_spec_buffer.v
+++ b/rtl/fdic_spec_buffer.v
@@ -320,7 +320,7 @@ module fdic_spec_buffer (
     // Words in flight are the FIFO and the capture register. Keeping them at
     // six or fewer leaves room for the word accepted now and the next one.
     wire [3:0]  level = fifo_count + {3'd0, in_valid};
-    wire        hold_pass = usr_valid & ~accept & ((usr_pair != 7'd127) | port_user_off);
+    wire        hold_pass = usr_valid & ~accept & (usr_pair != 7'd127);
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
