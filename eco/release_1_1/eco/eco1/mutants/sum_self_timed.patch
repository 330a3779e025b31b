Deliberate test fault: a block with no partition is stepped on its own count (release 1.0).
diff -ruN a/rtl/fdic_sum.v b/rtl/fdic_sum.v
--- a/rtl/fdic_sum.v
+++ b/rtl/fdic_sum.v
@@ -56,7 +56,7 @@
     reg  [7:0]   bin;
 
     wire         none_included = (mask == 4'd0);
-    wire         step = active & ((none_included & (|z_valid_pin)) | (|(z_valid_pin & mask)));
+    wire         step = active & (none_included | (|(z_valid_pin & mask)));
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
