Deliberate test fault: antenna_off applied to last_mask (STATUS) only.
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
@@ -190,7 +190,7 @@
             last_fft_exp <= 16'd0;
         end else begin
             include_mask <= mask;
-            last_mask <= mask;
+            last_mask <= mask & ~antenna_off;
             last_frame_ok <= ok_pin;
             last_deadline <= ~early;
             last_fft_exp <= exp_pin;
