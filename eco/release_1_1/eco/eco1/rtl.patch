diff -ruN a/rtl/fdic.v b/rtl/fdic.v
--- a/rtl/fdic.v
+++ b/rtl/fdic.v
@@ -73,6 +73,7 @@
     // Antenna feed and frame strobe
     // ------------------------------------------------------------------------
     wire        enable;
+    wire [3:0]  antenna_off;
     wire [95:0] part_data;
     wire [3:0]  part_valid;
     wire [3:0]  part_frame;
@@ -124,6 +125,7 @@
         .rst_n         (core_rst_n),
         .scan_en       (scan_en),
         .enable        (enable),
+        .antenna_off   (antenna_off),
         .frame_next    (frame_next),
         .restart_next  (restart_next),
         .fft_done      (fft_done),
@@ -464,6 +466,7 @@
         .acc_rdata     (acc_rdata),
         .acc_err       (acc_err),
         .enable        (enable),
+        .antenna_off   (antenna_off),
         .last_mask     (last_mask),
         .users_taken   (users_taken),
         .last_frame_ok (last_frame_ok),
diff -ruN a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -15,6 +15,7 @@
     output reg         acc_err,
 
     output reg         enable,
+    output reg  [3:0]  antenna_off,
 
     input  wire [3:0]  last_mask,
     input  wire [3:0]  users_taken,
@@ -48,7 +49,7 @@
     localparam A_OUT_DROP  = 10'd9;
 
     wire        write = acc_valid & acc_write;
-    wire        unused_wdata = ^acc_wdata[31:1];
+    wire        unused_wdata = ^{acc_wdata[31:8], acc_wdata[3:1]};
 
     // Counter clears take effect one cycle after the write, to keep the
     // address decode out of the counters' carry paths.
@@ -71,8 +72,10 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             enable <= 1'b0;
+            antenna_off <= 4'd0;
         end else if (write && acc_addr == A_CTRL) begin
             enable <= acc_wdata[0];
+            antenna_off <= acc_wdata[7:4];
         end
     end
 
@@ -158,7 +161,7 @@
         acc_err = 1'b0;
         case (acc_addr)
             A_ID:        acc_rdata = ID_VALUE;
-            A_CTRL:      acc_rdata = {31'd0, enable};
+            A_CTRL:      acc_rdata = {24'd0, antenna_off, 3'd0, enable};
             A_STATUS:    acc_rdata = {15'd0, last_deadline, coef_ok, last_frame_ok, users_taken, last_mask};
             A_EXPONENT:  acc_rdata = {12'd0, last_ifft_exp, last_fft_exp};
             A_BLOCKS:    acc_rdata = {16'd0, blocks};
diff -ruN a/rtl/fdic_scheduler.v b/rtl/fdic_scheduler.v
--- a/rtl/fdic_scheduler.v
+++ b/rtl/fdic_scheduler.v
@@ -14,6 +14,7 @@
     input  wire        rst_n,
     input  wire        scan_en,
     input  wire        enable,
+    input  wire [3:0]  antenna_off,
 
     input  wire        frame_next,
     input  wire        restart_next,
@@ -95,7 +96,7 @@
     wire        parts_ready = &done_pin;
     wire        early = settled & parts_ready & (&users_ready);
     wire        go = owed & ~busy & (late | early);
-    wire [3:0]  mask = ok_pin & done_pin & coef_ok;
+    wire [3:0]  mask = ok_pin & done_pin & coef_ok & ~antenna_off;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ruN a/rtl/fdic_sum.v b/rtl/fdic_sum.v
--- a/rtl/fdic_sum.v
+++ b/rtl/fdic_sum.v
@@ -48,14 +48,15 @@
     end
 
     // Block state
-    // With no partition included the bins are written as zeros on a count of
-    // their own, because no partition then sends a result stream to follow.
+    // With no partition included the bins are written as zeros in step with
+    // the result streams, which every partition sends after each MAC start,
+    // so that such a block keeps its time at the output.
     reg          active;
     reg  [3:0]   mask;
     reg  [7:0]   bin;
 
-    wire         self_timed = (mask == 4'd0);
-    wire         step = active & (self_timed | (|(z_valid_pin & mask)));
+    wire         none_included = (mask == 4'd0);
+    wire         step = active & ((none_included & (|z_valid_pin)) | (|(z_valid_pin & mask)));
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
