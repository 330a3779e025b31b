diff --git a/rtl/fdic.v b/rtl/fdic.v
--- a/rtl/fdic.v
+++ b/rtl/fdic.v
@@ -74,6 +74,8 @@ module fdic (
     // ------------------------------------------------------------------------
     wire        enable;
     wire [3:0]  antenna_off;
+    wire [3:0]  user_off;
+    wire [3:0]  user_off_next;
     wire [95:0] part_data;
     wire [3:0]  part_valid;
     wire [3:0]  part_frame;
@@ -173,6 +175,8 @@ module fdic (
         .usr_valid        (usr_valid),
         .usr_ready        (usr_ready),
         .usr_hold         (usr_hold),
+        .user_off         (user_off),
+        .user_off_next    (user_off_next),
         .mac_go           (mac_go),
         .users_ready      (users_ready),
         .users_ready_next (users_ready_next),
@@ -475,6 +479,8 @@ module fdic (
         .acc_err       (acc_err),
         .enable        (enable),
         .antenna_off   (antenna_off),
+        .user_off      (user_off),
+        .user_off_next (user_off_next),
         .last_mask     (last_mask),
         .users_taken   (users_taken),
         .last_frame_ok (last_frame_ok),
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -16,6 +16,8 @@ module fdic_regs (
 
     output reg         enable,
     output reg  [3:0]  antenna_off,
+    output reg  [3:0]  user_off,
+    output wire [3:0]  user_off_next,
 
     input  wire [3:0]  last_mask,
     input  wire [3:0]  users_taken,
@@ -47,9 +49,11 @@ module fdic_regs (
     localparam A_COEF_DROP = 10'd7;
     localparam A_EXCLUDE   = 10'd8;
     localparam A_OUT_DROP  = 10'd9;
+    localparam A_USER_CTRL = 10'd10;
 
     wire        write = acc_valid & acc_write;
     wire        unused_wdata = ^{acc_wdata[31:8], acc_wdata[3:1]};
+    wire        user_write = write & (acc_addr == A_USER_CTRL);
 
     // Counter clears take effect one cycle after the write, to keep the
     // address decode out of the counters' carry paths.
@@ -79,6 +83,19 @@ module fdic_regs (
         end
     end
 
+    // User control
+    // The spectrum buffer reads user_off's next value, so that the MAC-start
+    // prediction one cycle ahead sees a write of this cycle.
+    assign user_off_next = user_write ? acc_wdata[7:4] : user_off;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            user_off <= 4'd0;
+        end else if (user_write) begin
+            user_off <= acc_wdata[7:4];
+        end
+    end
+
     // Event counters, cleared by any write
     wire [15:0] blocks;
     wire [15:0] usr_drops;
@@ -170,6 +187,7 @@ module fdic_regs (
             A_COEF_DROP: acc_rdata = {16'd0, coef_drops};
             A_EXCLUDE:   acc_rdata = excludes;
             A_OUT_DROP:  acc_rdata = {lost_blocks, zero_blocks};
+            A_USER_CTRL: acc_rdata = {24'd0, user_off, 4'd0};
             default: begin
                 acc_rdata = 32'd0;
                 acc_err = 1'b1;
diff --git a/rtl/fdic_spec_buffer.v b/rtl/fdic_spec_buffer.v
--- a/rtl/fdic_spec_buffer.v
+++ b/rtl/fdic_spec_buffer.v
@@ -14,6 +14,8 @@ module fdic_spec_buffer (
     input  wire        usr_valid,
     output reg         usr_ready,
     input  wire        usr_hold,
+    input  wire [3:0]  user_off,
+    input  wire [3:0]  user_off_next,
 
     input  wire        mac_go,
     output reg  [3:0]  users_ready,
@@ -54,11 +56,14 @@ module fdic_spec_buffer (
         in_data <= usr_data;
     end
 
+    // A user that is switched off has its words taken and discarded here.
+    wire        port_user_off = user_off[usr_user];
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             in_valid <= 1'b0;
         end else begin
-            in_valid <= accept;
+            in_valid <= accept & ~port_user_off;
         end
     end
 
@@ -221,7 +226,7 @@ module fdic_spec_buffer (
             late_seen <= late_bits;
             late_inc <= late_total;
             if (mac_go) begin
-                inuse_valid <= take_valid;
+                inuse_valid <= take_valid & ~user_off;
             end else if (mac_end) begin
                 inuse_valid <= 4'd0;
             end
@@ -230,11 +235,14 @@ module fdic_spec_buffer (
     end
 
     // Users with a READY slot, one cycle ahead of users_ready
+    // A user that is switched off counts as ready, so that no MAC waits for
+    // it. The next value of user_off keeps users_ready and the MAC-start
+    // prediction in step with a USER_CTRL write.
     integer r;
 
     always @(*) begin
         for (r = 0; r < 4; r = r + 1) begin
-            users_ready_next[r] = (slot_state[4*r +: 2] == READY) | (slot_state[4*r+2 +: 2] == READY);
+            users_ready_next[r] = (slot_state[4*r +: 2] == READY) | (slot_state[4*r+2 +: 2] == READY) | user_off_next[r];
         end
     end
 
@@ -253,7 +261,7 @@ module fdic_spec_buffer (
             users_taken <= 4'd0;
         end else begin
             inuse_bank <= take_bank;
-            users_taken <= take_valid;
+            users_taken <= take_valid & ~user_off;
         end
     end
 
@@ -312,7 +320,7 @@ module fdic_spec_buffer (
     // Words in flight are the FIFO and the capture register. Keeping them at
     // six or fewer leaves room for the word accepted now and the next one.
     wire [3:0]  level = fifo_count + {3'd0, in_valid};
-    wire        hold_pass = usr_valid & ~accept & (usr_pair != 7'd127);
+    wire        hold_pass = usr_valid & ~accept & ((usr_pair != 7'd127) | port_user_off);
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
