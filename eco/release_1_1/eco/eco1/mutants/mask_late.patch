Deliberate test fault: antenna_off registered once more before the include mask.
diff -ruN a/rtl/fdic_scheduler.v b/rtl/fdic_scheduler.v
--- a/rtl/fdic_scheduler.v
+++ b/rtl/fdic_scheduler.v
@@ -96,7 +96,17 @@
     wire        parts_ready = &done_pin;
     wire        early = settled & parts_ready & (&users_ready);
     wire        go = owed & ~busy & (late | early);
-    wire [3:0]  mask = ok_pin & done_pin & coef_ok & ~antenna_off;
+    reg  [3:0]  off_pin;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            off_pin <= 4'd0;
+        end else begin
+            off_pin <= antenna_off;
+        end
+    end
+
+    wire [3:0]  mask = ok_pin & done_pin & coef_ok & ~off_pin;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
