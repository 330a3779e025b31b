Deliberate test fault: the scheduler's antenna_off input tied to 0.
diff -ruN a/rtl/fdic.v b/rtl/fdic.v
--- a/rtl/fdic.v
+++ b/rtl/fdic.v
@@ -125,7 +125,7 @@
         .rst_n         (core_rst_n),
         .scan_en       (scan_en),
         .enable        (enable),
-        .antenna_off   (antenna_off),
+        .antenna_off   (4'd0),
         .frame_next    (frame_next),
         .restart_next  (restart_next),
         .fft_done      (fft_done),
