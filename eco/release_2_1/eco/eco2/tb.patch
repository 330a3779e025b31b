diff --git a/tb/fdic_tb.sv b/tb/fdic_tb.sv
--- a/tb/fdic_tb.sv
+++ b/tb/fdic_tb.sv
@@ -19,6 +19,7 @@ module fdic_tb;
     localparam logic [11:0] REG_COEF_DROP = 12'h01C;
     localparam logic [11:0] REG_EXCLUDE   = 12'h020;
     localparam logic [11:0] REG_OUT_DROP  = 12'h024;
+    localparam logic [11:0] REG_USER_CTRL = 12'h028;
     localparam logic [31:0] ID_VALUE      = 32'h46444943;
 
     localparam int SAMPLE_SPACING = 15;
@@ -31,6 +32,7 @@ module fdic_tb;
     localparam int MAX_CTRL       = 32;
     localparam longint MAC_TO_OUTPUT = 1722;
     localparam int WATCHDOG       = 160000;
+    localparam int REGS_WATCHDOG  = 480000;
     localparam real PCLK_PERIOD   = 25.0;
     localparam real PCLK_PHASE    = 3.3;
     localparam real APB_RESET_NS  = 100.0;
@@ -233,9 +235,12 @@ module fdic_tb;
 
     // Watchdog
     initial begin
+        int limit;
         wait (setup_done);
-        #(WATCHDOG * clk_period);
-        $display("ERROR watchdog expired after %0d cycles", WATCHDOG);
+        // The regs run also carries the user_off passes and the map sweep.
+        limit = test_name == "regs" ? REGS_WATCHDOG : WATCHDOG;
+        #(limit * clk_period);
+        $display("ERROR watchdog expired after %0d cycles", limit);
         $display("BENCH FAIL");
         $fatal(1, "watchdog");
     end
@@ -345,6 +350,14 @@ module fdic_tb;
     longint usr_time_of  [0:MAX_USR_WORDS-1];
     int     usr_line_of  [0:MAX_USR_WORDS-1];
 
+    // Offer and acceptance of each word, and a source that offers a word no
+    // sooner than usr_pace_of cycles after the word before
+    int     usr_pace_of    [0:MAX_USR_WORDS-1];
+    bit     usr_unheld_of  [0:MAX_USR_WORDS-1];
+    longint usr_offer_of   [0:MAX_USR_WORDS-1];
+    longint usr_accept_of  [0:MAX_USR_WORDS-1];
+    longint usr_offered = 0;
+
     // Latency bookkeeping
     longint last_word_cycle  [0:MAX_FRAMES-1];
     longint last_word_stall  [0:MAX_FRAMES-1];
@@ -400,7 +413,8 @@ module fdic_tb;
             free = 1'b1;
             if (usr_run) begin
                 position = usr_position;
-                if (usr_pair == 7'd127 && in_latency_hold(cycle)) begin
+                usr_accept_of[position] = cycle;
+                if (usr_pair == 7'd127 && in_latency_hold(cycle) && !usr_unheld_of[position]) begin
                     fail($sformatf("pair 127 of user %0d block %0d accepted at frame phase %0d, inside the latency hold",
                                    usr_user, usr_block_of[position], (cycle - frame_time(0, 0)) % FRAME_CYCLES));
                 end
@@ -412,8 +426,11 @@ module fdic_tb;
                 usr_position = position + 1;
             end
         end
-        if (usr_run && free && usr_position < usr_count && cycle >= usr_time_of[usr_position]) begin
+        if (usr_run && free && usr_position < usr_count && cycle >= usr_time_of[usr_position]
+            && cycle + 1 >= usr_offered + usr_pace_of[usr_position]) begin
             position = usr_position;
+            usr_offered = cycle + 1;
+            usr_offer_of[position] = cycle + 1;
             usr_valid <= 1'b1;
             usr_user  <= 2'(usr_user_of[position]);
             usr_pair  <= 7'(usr_pair_of[position]);
@@ -880,7 +897,7 @@ module fdic_tb;
         string folder;
         int ant_lines, usr_lines, coef_lines, exp_lines, block_lines;
         int want_frames, want_sets;
-        folder = {"tests/cases/", case_name, "/"};
+        folder = {"build/eco2/tree/tests/cases/", case_name, "/"};
         for (int i = 0; i < MAX_FRAMES * 128; i++) begin
             ant_mem[i] = {1'b1, 96'd0};
             exp_mem[i] = {1'b1, 24'd0};
@@ -909,7 +926,8 @@ module fdic_tb;
         ctrl_writes = 0;
         for (int i = 0; i < MAX_CTRL; i++) if (ctrl_mem[i][16] === 1'b0) ctrl_writes++;
 
-        want_frames = (case_name == "antenna" || case_name == "coef" || case_name == "antenna_off") ? 12 :
+        want_frames = case_name == "user_off" ? 16 : case_name == "user_off_sweep" ? 18 : case_name == "user_off_split" ? 14 :
+                      (case_name == "antenna" || case_name == "coef" || case_name == "antenna_off") ? 12 :
                       case_name == "restart" ? 21 : admission_case() ? 8 : 10;
         want_sets = case_name == "coef" ? 8 : case_name == "antenna_off" ? 6 : admission_case() ? 5 : 4;
         frames = want_frames;
@@ -950,6 +968,10 @@ module fdic_tb;
 
     function automatic void build_user_schedule();
         usr_count = 0;
+        if (user_off_case()) begin
+            user_off_schedule();
+            return;
+        end
         for (int b = 0; b < (case_name == "restart" ? SEGMENT_FRAMES : frames); b++) begin
             if (case_name == "latency" && b == 4) begin
                 add_pairs(b, 4'b1111, 0, 126, frame_time(b - 1, 1300));
@@ -1469,7 +1491,11 @@ module fdic_tb;
         logic [31:0] value;
         bit          error;
         int          status;
-        logic [11:0] unmapped [0:3];
+        logic [11:0] unmapped [0:5];
+        logic [31:0] held [0:10];
+        logic [31:0] expected;
+        logic [11:0] address;
+        int          misses;
 
         // Reset values
         expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
@@ -1481,12 +1507,60 @@ module fdic_tb;
             expect_register(12'(4 * r), 32'hFFFF_FFFF, 32'd0, "counter reset");
         end
 
+        // Every word address at byte offsets 0 and 3: ID, ten registers at 0,
+        // and pslverr with 0 from 02C on
+        misses = 0;
+        for (int word = 0; word < 1024; word++) begin
+            for (int offset = 0; offset < 4; offset += 3) begin
+                address = 12'(4 * word + offset);
+                expected = word == 0 ? ID_VALUE : 32'd0;
+                apb_access(1'b0, address, 32'd0, value, error, status);
+                if (status != APB_OK || error !== (word > 10) || value !== expected) begin
+                    misses++;
+                    if (misses <= 8) begin
+                        fail($sformatf("map read of %03h: status %0d pslverr %b data %08h, expected pslverr %b data %08h",
+                                       address, status, error, value, word > 10, expected));
+                    end
+                end
+            end
+        end
+        if (misses != 0) begin
+            fail($sformatf("map read: %0d of 2048 reads wrong", misses));
+        end
+
+        // USER_CTRL, mapped at 028 with user_off in bits 7:4
+        apb_access(1'b0, REG_USER_CTRL, 32'd0, value, error, status);
+        if (status != APB_OK || error !== 1'b0 || value !== 32'd0) begin
+            fail($sformatf("USER_CTRL reset read: status %0d pslverr %b data %08h, expected 0 and 0", status, error, value));
+        end
+        apb_access(1'b1, REG_USER_CTRL, 32'hFFFF_FFFF, value, error, status);
+        if (status != APB_OK || error !== 1'b0) begin
+            fail($sformatf("USER_CTRL write: status %0d pslverr %b, expected pslverr 0", status, error));
+        end
+        apb_access(1'b0, REG_USER_CTRL | 12'h3, 32'd0, value, error, status);
+        if (status != APB_OK || error !== 1'b0 || value !== 32'h0000_00F0) begin
+            fail($sformatf("USER_CTRL read at 02B after a write of ffffffff: status %0d pslverr %b data %08h, expected 0 and 000000f0",
+                           status, error, value));
+        end
+        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL with every USER_CTRL bit set");
+
+        // CTRL[11:8] reads 0 and ignores writes
+        apb_write(REG_CTRL, 32'h0000_0F00);
+        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL written 00000f00");
+        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'h0000_00F0, "USER_CTRL after a CTRL write");
+        apb_write(REG_USER_CTRL, 32'h0000_0050);
+        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'h0000_0050, "USER_CTRL written 00000050");
+        apb_write(REG_USER_CTRL, 32'hFFFF_FF0F);
+        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'd0, "USER_CTRL written ffffff0f");
+
         // Unmapped addresses
-        unmapped[0] = 12'h028;
+        unmapped[0] = 12'h02C;
         unmapped[1] = 12'h03C;
-        unmapped[2] = 12'h800;
-        unmapped[3] = 12'hFFC;
-        for (int i = 0; i < 4; i++) begin
+        unmapped[2] = 12'h068;
+        unmapped[3] = 12'h428;
+        unmapped[4] = 12'h800;
+        unmapped[5] = 12'hFFC;
+        for (int i = 0; i < 6; i++) begin
             apb_access(1'b0, unmapped[i], 32'd0, value, error, status);
             if (status != APB_OK || error !== 1'b1 || value !== 32'd0) begin
                 fail($sformatf("read of unmapped %03h: status %0d pslverr %b data %08h", unmapped[i], status, error, value));
@@ -1496,7 +1570,8 @@ module fdic_tb;
                 fail($sformatf("write of unmapped %03h: status %0d pslverr %b", unmapped[i], status, error));
             end
         end
-        expect_register(REG_CTRL, 32'h1, 32'd0, "CTRL after unmapped writes");
+        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after unmapped writes");
+        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'd0, "USER_CTRL after unmapped writes");
 
         // Coefficient events with the canceller disabled: a stray word, an address above 767, a restarted set
         coef_count = 0;
@@ -1537,6 +1612,35 @@ module fdic_tb;
         apb_write(REG_CTRL, 32'd0);
         expect_register(REG_USR_DROP, 32'hFFFF, 32'd3, "USR_DROP_COUNT after 3 stray words");
 
+        // Writes of ffffffff to every word address from 02C, at byte offsets 0
+        // to 3 in turn, with CTRL, USER_CTRL and two counters not at 0
+        apb_write(REG_CTRL, 32'h0000_0050);
+        apb_write(REG_USER_CTRL, 32'h0000_00A0);
+        for (int r = 0; r < 11; r++) begin
+            apb_read(12'(4 * r), held[r]);
+        end
+        misses = 0;
+        for (int word = 11; word < 1024; word++) begin
+            address = 12'(4 * word + word % 4);
+            apb_access(1'b1, address, 32'hFFFF_FFFF, value, error, status);
+            if (status != APB_OK || error !== 1'b1) begin
+                misses++;
+                if (misses <= 8) begin
+                    fail($sformatf("map write of %03h: status %0d pslverr %b, expected pslverr 1", address, status, error));
+                end
+            end
+        end
+        for (int r = 0; r < 11; r++) begin
+            expect_register(12'(4 * r), 32'hFFFF_FFFF, held[r], "register after the map writes");
+        end
+        if (held[1] !== 32'h0000_0050 || held[10] !== 32'h0000_00A0 || held[5] !== 32'd3 || held[7] !== 32'd3) begin
+            fail($sformatf("before the map writes: CTRL %08h USER_CTRL %08h USR_DROP_COUNT %08h COEF_DROP_COUNT %08h",
+                           held[1], held[10], held[5], held[7]));
+        end
+        $display("INFO map writes: %0d of 1013 wrong, CTRL, USER_CTRL and the counters kept", misses);
+        apb_write(REG_CTRL, 32'd0);
+        apb_write(REG_USER_CTRL, 32'd0);
+
         // Counters clear on write
         apb_write(REG_USR_DROP, 32'd0);
         apb_write(REG_COEF_DROP, 32'h1234_5678);
@@ -1734,11 +1838,16 @@ module fdic_tb;
         $display("INFO no pclk edge within 0.05 ns after a clk edge, stream not aligned to pclk");
     endtask
 
+    task automatic ctrl_write_in_cycle(input logic [31:0] wdata, input longint target, input string what,
+                                       output longint performed);
+        write_in_cycle(REG_CTRL, wdata, target, what, performed);
+    endtask
+
     // The core performs an access in the cycle that begins at the third clk
     // edge after the pclk edge that captures it, so that edge must fall in
     // cycle target - 3.
-    task automatic ctrl_write_in_cycle(input logic [31:0] wdata, input longint target, input string what,
-                                       output longint performed);
+    task automatic write_in_cycle(input logic [11:0] address, input logic [31:0] wdata, input longint target,
+                                  input string what, output longint performed);
         longint capture;
         if (!pclk_edge_in(target - 3)) begin
             slip_pclk_into(target - 3);
@@ -1760,7 +1869,7 @@ module fdic_tb;
                 capture = cycle;
             end
         join_none
-        apb_write(REG_CTRL, wdata);
+        apb_write(address, wdata);
         performed = capture + 3;
         if (performed != target) begin
             fail($sformatf("%s: performed in cycle %0d, not in cycle %0d", what, performed, target));
@@ -1943,6 +2052,575 @@ module fdic_tb;
         admission_pass("admission_deadline");
     endtask
 
+    // ------------------------------------------------------------------------
+    // User disable
+    // ------------------------------------------------------------------------
+    // The user_off cases give each spectrum word with the cycle from which it
+    // is offered and the cycle in which the port takes it, the CTRL and
+    // USER_CTRL writes, STATUS reads and APB resets with their cycles, the phase of every MAC start and the
+    // counts of dropped words and discarded blocks, all from the model. Their
+    // cycles count at the partition pins from the strobe of frame 0, with
+    // UO_BIAS added.
+    localparam int UO_BIAS         = 4096;
+    localparam int UO_MAX_ACCESS   = 64;
+    localparam int UO_LOOSE        = 0;
+    localparam int UO_EXACT        = 1;
+    localparam int UO_STATUS       = 2;
+    localparam int UO_NEXT         = 3;
+    localparam int UO_APB_RESET    = 4;
+    localparam int UO_STATUS_PHASE = 1320;
+    localparam int UO_LOOSE_SPAN   = 40;
+    localparam int UO_NEXT_SPAN    = 3;
+
+    logic [64:0] uo_words_mem   [0:MAX_USR_WORDS-1];
+    logic [76:0] uo_access_mem  [0:UO_MAX_ACCESS-1];
+    logic [31:0] uo_user_ctrl;
+    logic [31:0] uo_ctrl;
+    logic [16:0] uo_macs_mem    [0:MAX_FRAMES-1];
+    logic [16:0] uo_counts_mem  [0:1];
+    int          uo_words;
+    int          uo_accesses;
+    bit          uo_accept_open [0:MAX_USR_WORDS-1];
+    longint      uo_accept_at   [0:MAX_USR_WORDS-1];
+
+    function automatic bit user_off_case();
+        return case_name == "user_off" || case_name == "user_off_sweep" || case_name == "user_off_split";
+    endfunction
+
+    function automatic longint pins(input int frame, input int phase);
+        return frame_time(frame, phase) + 1 + INPUT_DEPTH;
+    endfunction
+
+    function automatic longint from_model(input logic [19:0] biased);
+        return pins(0, 0) + longint'(biased) - UO_BIAS;
+    endfunction
+
+    function automatic string pins_phase(input longint when);
+        longint since;
+        since = when - pins(0, 0) + 2 * longint'(FRAME_CYCLES);
+        return $sformatf("frame %0d phase %0d", since / FRAME_CYCLES - 2, since % FRAME_CYCLES);
+    endfunction
+
+    task automatic load_user_off();
+        string folder;
+        int    macs;
+        int    counts;
+        folder = {"build/eco2/tree/tests/cases/", case_name, "/"};
+        for (int i = 0; i < MAX_USR_WORDS; i++) uo_words_mem[i] = {1'b1, 64'd0};
+        for (int i = 0; i < UO_MAX_ACCESS; i++) uo_access_mem[i] = {1'b1, 76'd0};
+        for (int i = 0; i < MAX_FRAMES; i++) uo_macs_mem[i] = {1'b1, 16'd0};
+        for (int i = 0; i < 2; i++) uo_counts_mem[i] = {1'b1, 16'd0};
+        $readmemh({folder, "words.hex"}, uo_words_mem);
+        $readmemh({folder, "access.hex"}, uo_access_mem);
+        $readmemh({folder, "macs.hex"}, uo_macs_mem);
+        $readmemh({folder, "counts.hex"}, uo_counts_mem);
+        uo_words = 0;
+        for (int i = 0; i < MAX_USR_WORDS; i++) if (uo_words_mem[i][64] === 1'b0) uo_words++;
+        uo_accesses = 0;
+        for (int i = 0; i < UO_MAX_ACCESS; i++) if (uo_access_mem[i][76] === 1'b0) uo_accesses++;
+        macs = 0;
+        for (int i = 0; i < MAX_FRAMES; i++) if (uo_macs_mem[i][16] === 1'b0) macs++;
+        counts = 0;
+        for (int i = 0; i < 2; i++) if (uo_counts_mem[i][16] === 1'b0) counts++;
+        if (uo_words == 0 || uo_accesses == 0 || macs != frames || counts != 2) begin
+            fail($sformatf("case %s: lines read words %0d access %0d macs %0d counts %0d, expected words, accesses, %0d and 2",
+                           folder, uo_words, uo_accesses, macs, counts, frames));
+            $display("BENCH FAIL");
+            $fatal(1, "case data missing or incomplete");
+        end
+    endtask
+
+    // The words in the order of the case, each offered from its cycle
+    function automatic void user_off_schedule();
+        logic [63:0] line;
+        for (int i = 0; i < uo_words; i++) begin
+            line = uo_words_mem[i][63:0];
+            add_word(int'(line[63:59]), int'(line[58:57]), int'(line[56:50]), from_model(line[39:20]) - 1);
+            usr_line_of[i]    = (int'(line[49:45]) * 4 + int'(line[58:57])) * 128 + int'(line[56:50]);
+            usr_pace_of[i]    = int'(line[44:43]);
+            usr_unheld_of[i]  = line[42] | line[40];
+            usr_offer_of[i]   = -1;
+            usr_accept_of[i]  = -1;
+            uo_accept_open[i] = line[41];
+            uo_accept_at[i]   = from_model(line[19:0]);
+        end
+    endfunction
+
+    // The core performs a read in the cycle that begins at the third clk
+    // edge after the pclk edge that captures it, as for a write.
+    task automatic status_read_in_cycle(input longint target, input logic [31:0] expected, input string what);
+        longint      capture;
+        logic [31:0] value;
+        if (!pclk_edge_in(target - 3)) begin
+            slip_pclk_into(target - 3);
+        end
+        if (!pclk_edge_in(target - 3)) begin
+            fail($sformatf("%s: no pclk edge falls in cycle %0d", what, target - 3));
+        end
+        forever begin
+            @(posedge pclk);
+            if (cycle_at($realtime + PCLK_PERIOD) + 3 >= target) begin
+                break;
+            end
+        end
+        #1;
+        fork
+            begin
+                @(posedge pclk);
+                capture = cycle;
+            end
+        join_none
+        apb_read(REG_STATUS, value);
+        if (capture + 3 != target) begin
+            fail($sformatf("%s: performed in cycle %0d, not in cycle %0d", what, capture + 3, target));
+        end
+        if (value !== expected) begin
+            fail($sformatf("%s: STATUS reads %08h, expected %08h", what, value, expected));
+        end
+        $display("INFO %s: STATUS %08h", what, value);
+    endtask
+
+    function automatic logic [31:0] read_back(input logic [11:0] address, input logic [31:0] wdata);
+        return address == REG_CTRL ? wdata & 32'h0000_00F1 : wdata & 32'h0000_00F0;
+    endfunction
+
+    // A write started in its cycle must still be performed within the span
+    // that the model allows for it, or the case's outcome no longer holds.
+    task automatic loose_write(input logic [11:0] address, input logic [31:0] wdata, input longint target,
+                               input string what);
+        longint capture;
+        wait_until(target);
+        #1;
+        fork
+            begin
+                @(posedge pclk);
+                capture = cycle;
+            end
+        join_none
+        apb_write(address, wdata);
+        if (capture + 4 > target + UO_LOOSE_SPAN) begin
+            fail($sformatf("%s: captured in cycle %0d, so not performed within %0d cycles of cycle %0d", what, capture,
+                           UO_LOOSE_SPAN, target));
+        end
+    endtask
+
+    function automatic string register_name(input logic [11:0] address);
+        return address == REG_CTRL ? "CTRL" : address == REG_USER_CTRL ? "USER_CTRL" : "STATUS";
+    endfunction
+
+    // The write that follows starts as this one ends, in the same pclk cycle,
+    // so both are read back only after the second.
+    task automatic user_off_write_next(input int index, input longint first);
+        logic [75:0] line;
+        logic [11:0] address;
+        longint      target;
+        longint      capture;
+        string       what;
+        line = uo_access_mem[index][75:0];
+        address = line[75:64];
+        target = from_model(line[51:32]);
+        what = $sformatf("%s write %03h started as the write before ended", register_name(address), line[31:0]);
+        if (int'(line[55:52]) != UO_NEXT || (address != REG_CTRL && address != REG_USER_CTRL)) begin
+            fail($sformatf("access %0d of the case: kind %0d at register %03h", index, line[55:52], address));
+            return;
+        end
+        fork
+            begin
+                @(posedge pclk);
+                capture = cycle;
+            end
+        join_none
+        apb_write(address, line[31:0]);
+        if (capture + 3 < target || capture + 4 > target + UO_NEXT_SPAN) begin
+            fail($sformatf("%s: captured in cycle %0d, so not performed in cycles %0d to %0d", what, capture, target,
+                           target + UO_NEXT_SPAN));
+        end
+        $display("INFO %s, performed in cycle %0d, %0d cycles after it", what, capture + 3, capture + 3 - first);
+    endtask
+
+    task automatic user_off_access(input int index, output int used);
+        logic [75:0] line;
+        logic [11:0] address;
+        logic [11:0] second;
+        longint      target;
+        longint      performed;
+        int          block;
+        int          kind;
+        string       what;
+        line = uo_access_mem[index][75:0];
+        address = line[75:64];
+        block = int'(line[63:56]);
+        kind = int'(line[55:52]);
+        target = from_model(line[51:32]);
+        used = 1;
+        what = $sformatf("%s %s in phase %0d of frame %0d", register_name(address),
+                         kind == UO_STATUS ? "read" : $sformatf("write %03h", line[31:0]), target - pins(block, 0), block);
+        if (kind == UO_APB_RESET) begin
+            wait_until(target);
+            reset_pulse(RESET_APB);
+            repeat (4) @(posedge pclk);
+            expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, uo_user_ctrl, "USER_CTRL after an APB reset in traffic");
+            expect_register(REG_CTRL, 32'hFFFF_FFFF, uo_ctrl, "CTRL after an APB reset in traffic");
+            $display("INFO APB reset in phase %0d of frame %0d, USER_CTRL %03h and CTRL %03h kept", target - pins(block, 0),
+                     block, uo_user_ctrl, uo_ctrl);
+            return;
+        end
+        if (kind == UO_STATUS ? address != REG_STATUS : kind > UO_EXACT || address != REG_CTRL && address != REG_USER_CTRL) begin
+            fail($sformatf("access %0d of the case: kind %0d at register %03h", index, kind, address));
+            return;
+        end
+        if (kind == UO_LOOSE) begin
+            loose_write(address, line[31:0], target, what);
+            $display("INFO %s, started in its cycle", what);
+        end else if (kind == UO_EXACT) begin
+            wait_until(target - 30);
+            write_in_cycle(address, line[31:0], target, what, performed);
+            $display("INFO %s, performed in cycle %0d", what, performed);
+        end else begin
+            wait_until(target - 30);
+            status_read_in_cycle(target, line[31:0], what);
+            return;
+        end
+        if (address == REG_CTRL) begin
+            uo_ctrl = read_back(address, line[31:0]);
+        end else begin
+            uo_user_ctrl = read_back(address, line[31:0]);
+        end
+        second = 12'd0;
+        if (index + 1 < uo_accesses && int'(uo_access_mem[index + 1][55:52]) == UO_NEXT) begin
+            second = uo_access_mem[index + 1][75:64];
+            user_off_write_next(index + 1, kind == UO_EXACT ? performed : target);
+            if (second == REG_CTRL) begin
+                uo_ctrl = read_back(second, uo_access_mem[index + 1][31:0]);
+            end else begin
+                uo_user_ctrl = read_back(second, uo_access_mem[index + 1][31:0]);
+            end
+            used = 2;
+        end
+        // A lone USER_CTRL write is read back alone, to leave room for an exact
+        // write 50 cycles later.
+        if (address == REG_CTRL || used == 2) begin
+            expect_register(REG_CTRL, 32'hFFFF_FFFF, uo_ctrl, "CTRL read after the write");
+        end
+        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, uo_user_ctrl, "USER_CTRL read after the write");
+    endtask
+
+    // STATUS of a block after its MAC: partitions and users from blocks.hex,
+    // the deadline bit from macs.hex
+    task automatic user_off_status(input int block);
+        logic [31:0] status;
+        logic [31:0] expected;
+        logic [15:0] entry;
+        entry = blocks_mem[block][15:0];
+        expected = {15'd0, uo_macs_mem[block][14], 4'hF, block == 0 ? 4'h0 : 4'hF, entry[7:4], entry[11:8]};
+        apb_read(REG_STATUS, status);
+        if (status !== expected) begin
+            fail($sformatf("block %0d: STATUS %08h, expected %08h (blocks.hex %04h, macs.hex %04h)", block, status,
+                           expected, entry, uo_macs_mem[block][15:0]));
+        end
+    endtask
+
+    task automatic user_off_frames();
+        int next;
+        int used;
+        next = 0;
+        for (int f = 0; f < frames; f++) begin
+            while (next < uo_accesses && from_model(uo_access_mem[next][51:32]) < pins(f, UO_STATUS_PHASE)) begin
+                user_off_access(next, used);
+                next += used;
+            end
+            wait_until(pins(f, UO_STATUS_PHASE));
+            user_off_status(f);
+        end
+        if (next != uo_accesses) begin
+            fail($sformatf("%0d of %0d accesses of the case made", next, uo_accesses));
+        end
+    endtask
+
+    // MAC starts from the first samples, every word's acceptance cycle and
+    // the counters. A MAC start that the model leaves open must follow the
+    // last word that it takes and come by the deadline.
+    task automatic user_off_results();
+        longint mac;
+        longint expected;
+        longint last_word;
+        int     late_words;
+        int     lost_words;
+        int     open_words;
+        int     exclude [0:3];
+        string  line;
+        string  pass;
+        logic [3:0] taken;
+        line = "";
+        for (int b = 0; b < frames; b++) begin
+            if (first_out_cycle[b] < 0) begin
+                fail($sformatf("block %0d: no first sample, MAC start not measured", b));
+                continue;
+            end
+            mac = first_out_cycle[b] - MAC_TO_OUTPUT;
+            if (!uo_macs_mem[b][15]) begin
+                expected = pins(b, int'(uo_macs_mem[b][10:0]));
+                if (mac != expected) begin
+                    fail($sformatf("block %0d: MAC start at phase %0d from its first sample, the model gives phase %0d",
+                                   b, mac - pins(b, 0), expected - pins(b, 0)));
+                end
+                line = {line, $sformatf(" %0d:%0d", b, mac - pins(b, 0))};
+            end else begin
+                last_word = -1;
+                taken = users_taken(b);
+                for (int i = 0; i < usr_count; i++) begin
+                    if (usr_block_of[i] == b && taken[usr_user_of[i]] && usr_accept_of[i] > last_word) begin
+                        last_word = usr_accept_of[i];
+                    end
+                end
+                if (mac <= last_word || mac > pins(b, 1260)) begin
+                    fail($sformatf("block %0d: MAC start at phase %0d, expected after its last word (phase %0d) and by phase 1260",
+                                   b, mac - pins(b, 0), last_word - pins(b, 0)));
+                end
+                line = {line, $sformatf(" %0d:%0d(last word %0d)", b, mac - pins(b, 0), last_word - pins(b, 0))};
+            end
+        end
+        $display("INFO MAC start phases by block (block:phase):%s", line);
+
+        late_words = 0;
+        lost_words = 0;
+        open_words = 0;
+        for (int i = 0; i < usr_count; i++) begin
+            if (usr_accept_of[i] < 0) begin
+                lost_words++;
+                if (lost_words <= 8) begin
+                    fail($sformatf("word %0d (block %0d user %0d pair %0d) never taken", i, usr_block_of[i], usr_user_of[i],
+                                   usr_pair_of[i]));
+                end
+            end else if (uo_accept_open[i]) begin
+                open_words++;
+            end else if (usr_accept_of[i] != uo_accept_at[i]) begin
+                late_words++;
+                if (late_words <= 8) begin
+                    fail($sformatf("word %0d (block %0d user %0d pair %0d) offered in %s, taken in %s, the model takes it in %s",
+                                   i, usr_block_of[i], usr_user_of[i], usr_pair_of[i], pins_phase(usr_offer_of[i]),
+                                   pins_phase(usr_accept_of[i]), pins_phase(uo_accept_at[i])));
+                end
+            end
+        end
+        if (late_words != 0 || lost_words != 0) begin
+            fail($sformatf("of %0d words, %0d not taken in the model's cycle and %0d never taken", usr_count, late_words,
+                           lost_words));
+        end
+        $display("INFO %0d words taken in the model's cycle, %0d left open by it", usr_count - late_words - lost_words - open_words,
+                 open_words);
+
+        for (int a = 0; a < 4; a++) exclude[a] = 0;
+        for (int b = 0; b < frames; b++) begin
+            for (int a = 0; a < 4; a++) if (!blocks_mem[b][8 + a]) exclude[a]++;
+        end
+        pass = {" after the ", case_name, " pass"};
+        expect_register(REG_BLOCKS, 32'h0000_FFFF, frames, {"BLOCK_COUNT", pass});
+        expect_register(REG_USR_DROP, 32'h0000_FFFF, {16'd0, uo_counts_mem[0][15:0]}, {"USR_DROP_COUNT", pass});
+        expect_register(REG_USR_LATE, 32'h0000_FFFF, {16'd0, uo_counts_mem[1][15:0]}, {"USR_LATE_COUNT", pass});
+        expect_register(REG_COEF_DROP, 32'h0000_FFFF, 32'd0, {"COEF_DROP_COUNT", pass});
+        expect_register(REG_EXCLUDE, 32'hFFFF_FFFF, {8'(exclude[3]), 8'(exclude[2]), 8'(exclude[1]), 8'(exclude[0])},
+                        {"EXCLUDE_COUNT", pass});
+        expect_register(REG_OUT_DROP, 32'hFFFF_FFFF, 32'd0, {"OUT_DROP_COUNT", pass});
+    endtask
+
+    // USER_CTRL read and write in the first pclk cycle after a reset ends,
+    // with user_off bits set before it. CTRL keeps 0 throughout.
+    task automatic user_off_after_reset(input int kind, input bit write_first);
+        logic [31:0] base;
+        logic [31:0] wdata;
+        logic [31:0] rdata;
+        bit          error;
+        int          status;
+        bit          landed;
+        bit          early;
+        bit          write;
+        string       what;
+        string       outcome;
+        base = kind == RESET_APB ? 32'h0000_0030 : 32'd0;
+        wdata = write_first ? 32'h0000_00A0 : 32'h0000_0050;
+        what = $sformatf("USER_CTRL %s in the first pclk cycle after the %s reset, user_off 3 before it",
+                         write_first ? "write of 0a0" : "read", reset_name(kind));
+        apb_write(REG_USER_CTRL, 32'h0000_0030);
+        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'h0000_0030, "USER_CTRL before the reset");
+        landed = 1'b0;
+        @(posedge clk);
+        #(0.37 * clk_period);
+        reset_pulse(kind);
+        outcome = "";
+        for (int step = 0; step < 2; step++) begin
+            early = kind == RESET_CORE && $realtime - reset_release_time < 3.0 * PCLK_PERIOD;
+            write = (step == 0) == write_first;
+            if (write) begin
+                apb_access(1'b1, REG_USER_CTRL, wdata, rdata, error, status);
+                landed = status == APB_OK && !error;
+            end else begin
+                apb_access(1'b0, REG_USER_CTRL, 32'd0, rdata, error, status);
+                if (status == APB_OK && !error && rdata !== (landed ? wdata : base)) begin
+                    fail($sformatf("%s: USER_CTRL reads %08h, expected %08h", what, rdata, landed ? wdata : base));
+                end
+                if (status == APB_OK && error && rdata !== 32'd0) begin
+                    fail($sformatf("%s: read ended with pslverr and prdata %08h", what, rdata));
+                end
+            end
+            if (status != APB_OK) begin
+                fail($sformatf("%s: the access did not complete (status %0d)", what, status));
+            end else if (error && !early) begin
+                fail($sformatf("%s: pslverr %0.1f ns after the reset ended", what, $realtime - reset_release_time));
+            end
+            outcome = {outcome, $sformatf(" %s %0s", write ? "write" : "read", error ? "refused" : "performed")};
+        end
+        repeat (4) @(posedge pclk);
+        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, landed ? wdata : base, what);
+        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, {what, ", CTRL"});
+        $display("INFO %s:%s", what, outcome);
+    endtask
+
+    // Release probe: a USER_CTRL read between two CTRL reads, made during a
+    // core reset and from each of the first three pclk cycles after it. An
+    // error at 028 must come with an error or a changed value on a CTRL read,
+    // or software would take this release for release 2.0.
+    task automatic release_probe();
+        logic [11:0] address [0:2];
+        logic [31:0] rdata   [0:2];
+        bit          error   [0:2];
+        int          status;
+        int          resets_before;
+        string       outcome;
+        address = '{REG_CTRL, REG_USER_CTRL, REG_CTRL};
+        for (int start = 0; start <= 3; start++) begin
+            apb_write(REG_CTRL, 32'h0000_0010);
+            expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0010, "CTRL before the release probe");
+            @(posedge clk);
+            #(0.37 * clk_period);
+            resets_before = reset_count;
+            if (start == 0) begin
+                fork
+                    reset_pulse(RESET_CORE);
+                join_none
+                #1;
+            end else begin
+                reset_pulse(RESET_CORE);
+                repeat (start - 1) @(posedge pclk);
+                #1;
+            end
+            outcome = "";
+            for (int i = 0; i < 3; i++) begin
+                apb_access(1'b0, address[i], 32'd0, rdata[i], error[i], status);
+                if (status != APB_OK) begin
+                    fail($sformatf("release probe %0d: read of %03h did not complete (status %0d)", start, address[i], status));
+                end
+                outcome = {outcome, $sformatf(" %s %s", register_name(address[i]),
+                                              error[i] ? "pslverr" : $sformatf("%08h", rdata[i]))};
+            end
+            if (error[1] && !error[0] && !error[2] && rdata[0] === 32'h0000_0010 && rdata[2] === 32'h0000_0010) begin
+                fail($sformatf("release probe %0d: USER_CTRL ended with pslverr between two CTRL reads of 00000010", start));
+            end
+            if (!error[1] && rdata[1] !== 32'd0) begin
+                fail($sformatf("release probe %0d: USER_CTRL reads %08h after a core reset", start, rdata[1]));
+            end
+            wait (reset_count == resets_before + 1);
+            $display("INFO release probe %s:%s", start == 0 ? "during the core reset" :
+                     $sformatf("from pclk cycle %0d after the core reset", start), outcome);
+        end
+        repeat (4) @(posedge pclk);
+        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after the release probe");
+    endtask
+
+    // USER_CTRL restored after a core reset and before CTRL.enable, with the
+    // write started in each of the first three pclk cycles after rst_n rises
+    // and made again for as long as it ends with pslverr
+    task automatic user_off_restore(input logic [31:0] value);
+        logic [31:0] rdata;
+        bit          error;
+        int          status;
+        int          refused;
+        bit          early;
+        bit          performed;
+        string       what;
+        for (int start = 1; start <= 3; start++) begin
+            what = $sformatf("USER_CTRL write of %03h from pclk cycle %0d after a core reset", value[11:0], start);
+            apb_write(REG_USER_CTRL, value);
+            expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, value, "USER_CTRL before the core reset");
+            @(posedge clk);
+            #(0.37 * clk_period);
+            reset_pulse(RESET_CORE);
+            repeat (start - 1) @(posedge pclk);
+            #1;
+            refused = 0;
+            performed = 1'b0;
+            forever begin
+                early = $realtime - reset_release_time < 3.0 * PCLK_PERIOD;
+                apb_access(1'b1, REG_USER_CTRL, value, rdata, error, status);
+                if (status != APB_OK) begin
+                    fail($sformatf("%s: the access did not complete (status %0d)", what, status));
+                    break;
+                end
+                if (!error) begin
+                    performed = 1'b1;
+                    break;
+                end
+                if (!early || refused == 3) begin
+                    fail($sformatf("%s: pslverr %0.1f ns after the reset ended", what, $realtime - reset_release_time));
+                    break;
+                end
+                refused++;
+            end
+            expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, value, what);
+            expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, {what, ", CTRL"});
+            $display("INFO %s: refused %0d times%s", what, refused, performed ? ", then performed" : "");
+        end
+    endtask
+
+    // The pass sets CTRL.enable. USER_CTRL is written first, unless a restore
+    // has just set it.
+    task automatic user_off_pass(input string name, input logic [31:0] user_ctrl, input bit restored);
+        case_name = name;
+        no_coef_events = 1'b1;
+        load_case();
+        load_user_off();
+        if (!restored) begin
+            apb_write(REG_USER_CTRL, user_ctrl);
+        end
+        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, user_ctrl, "USER_CTRL before the pass");
+        uo_user_ctrl = user_ctrl;
+        uo_ctrl = 32'h0000_0001;
+
+        $display("INFO user_off pass on case %s: %0d frames, %0d words, %0d accesses, USER_CTRL %03h", case_name, frames,
+                 uo_words, uo_accesses, user_ctrl);
+        start_pass();
+        user_off_frames();
+        finish_pass();
+        collect_latency();
+        user_off_results();
+    endtask
+
+    task automatic user_off_run();
+        power_up(0);
+        user_off_after_reset(RESET_CORE, 1'b1);
+        user_off_after_reset(RESET_CORE, 1'b0);
+        user_off_after_reset(RESET_APB, 1'b1);
+        user_off_after_reset(RESET_APB, 1'b0);
+        release_probe();
+        user_off_pass("user_off", 32'd0, 1'b0);
+
+        // Every bit set, then a core reset between the passes
+        apb_write(REG_USER_CTRL, 32'h0000_00F0);
+        apb_write(REG_CTRL, 32'h0000_0F01);
+        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'h0000_00F0, "USER_CTRL with every user_off bit set");
+        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0001, "CTRL written 00000f01 beside every user_off bit set");
+        #(0.37 * clk_period);
+        reset_pulse(RESET_CORE);
+        repeat (4) @(posedge pclk);
+        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'd0, "USER_CTRL after a core reset with every user_off bit set");
+        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after a core reset with every user_off bit set");
+        user_off_pass("user_off_sweep", 32'd0, 1'b0);
+
+        // Users 1 and 3 off through three core resets, then the split writes
+        user_off_restore(32'h0000_00A0);
+        user_off_pass("user_off_split", 32'h0000_00A0, 1'b1);
+    endtask
+
     // ------------------------------------------------------------------------
     // Reset during a CTRL write
     // ------------------------------------------------------------------------
@@ -2667,6 +3345,13 @@ module fdic_tb;
             "apb_reset":   apb_reset_run();
             "antenna_off": antenna_off_run();
             "restart":     restart_run();
+            "regs": begin
+                // Sign-off takes at most twelve runs, so the user_off passes
+                // follow the register run's own, from a power-up of their own.
+                normal_run();
+                test_name = "user_off";
+                user_off_run();
+            end
             default:       normal_run();
         endcase
 
