Deliberate test fault: antenna_off applied to include_mask only.
diff -ruN a/rtl/fdic_scheduler.v b/rtl/fdic_scheduler.v
--- a/rtl/fdic_scheduler.v
+++ b/rtl/fdic_scheduler.v
@@ -96,7 +96,7 @@
     wire        parts_ready = &done_pin;
     wire        early = settled & parts_ready & (&users_ready);
     wire        go = owed & ~busy & (late | early);
-    wire [3:0]  mask = ok_pin & done_pin & coef_ok & ~antenna_off;
+    wire [3:0]  mask = ok_pin & done_pin & coef_ok;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -189,7 +189,7 @@
             last_deadline <= 1'b0;
             last_fft_exp <= 16'd0;
         end else begin
-            include_mask <= mask;
+            include_mask <= mask & ~antenna_off;
             last_mask <= mask;
             last_frame_ok <= ok_pin;
             last_deadline <= ~early;
