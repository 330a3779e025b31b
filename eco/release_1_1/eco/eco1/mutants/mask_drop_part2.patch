Deliberate test fault: the include mask ignores antenna_off for partition 2.
diff -ruN a/rtl/fdic_scheduler.v b/rtl/fdic_scheduler.v
--- a/rtl/fdic_scheduler.v
+++ b/rtl/fdic_scheduler.v
@@ -96,7 +96,7 @@
     wire        parts_ready = &done_pin;
     wire        early = settled & parts_ready & (&users_ready);
     wire        go = owed & ~busy & (late | early);
-    wire [3:0]  mask = ok_pin & done_pin & coef_ok & ~antenna_off;
+    wire [3:0]  mask = ok_pin & done_pin & coef_ok & ~{antenna_off[3], 1'b0, antenna_off[1], antenna_off[0]};
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
