diff --git a/tb/fdic_tb.sv b/tb/fdic_tb.sv
--- a/tb/fdic_tb.sv
+++ b/tb/fdic_tb.sv
@@ -345,6 +345,14 @@ module fdic_tb;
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
@@ -400,7 +408,8 @@ module fdic_tb;
             free = 1'b1;
             if (usr_run) begin
                 position = usr_position;
-                if (usr_pair == 7'd127 && in_latency_hold(cycle)) begin
+                usr_accept_of[position] = cycle;
+                if (usr_pair == 7'd127 && in_latency_hold(cycle) && !usr_unheld_of[position]) begin
                     fail($sformatf("pair 127 of user %0d block %0d accepted at frame phase %0d, inside the latency hold",
                                    usr_user, usr_block_of[position], (cycle - frame_time(0, 0)) % FRAME_CYCLES));
                 end
@@ -412,8 +421,11 @@ module fdic_tb;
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
@@ -880,7 +892,7 @@ module fdic_tb;
         string folder;
         int ant_lines, usr_lines, coef_lines, exp_lines, block_lines;
         int want_frames, want_sets;
-        folder = {"tests/cases/", case_name, "/"};
+        folder = {"build/eco2/tree/tests/cases/", case_name, "/"};
         for (int i = 0; i < MAX_FRAMES * 128; i++) begin
             ant_mem[i] = {1'b1, 96'd0};
             exp_mem[i] = {1'b1, 24'd0};
@@ -909,7 +921,8 @@ module fdic_tb;
         ctrl_writes = 0;
         for (int i = 0; i < MAX_CTRL; i++) if (ctrl_mem[i][16] === 1'b0) ctrl_writes++;
 
-        want_frames = (case_name == "antenna" || case_name == "coef" || case_name == "antenna_off") ? 12 :
+        want_frames = case_name == "user_off" ? 16 : case_name == "user_off_sweep" ? 18 :
+                      (case_name == "antenna" || case_name == "coef" || case_name == "antenna_off") ? 12 :
                       case_name == "restart" ? 21 : admission_case() ? 8 : 10;
         want_sets = case_name == "coef" ? 8 : case_name == "antenna_off" ? 6 : admission_case() ? 5 : 4;
         frames = want_frames;
@@ -950,6 +963,10 @@ module fdic_tb;
 
     function automatic void build_user_schedule();
         usr_count = 0;
+        if (user_off_case()) begin
+            user_off_schedule();
+            return;
+        end
         for (int b = 0; b < (case_name == "restart" ? SEGMENT_FRAMES : frames); b++) begin
             if (case_name == "latency" && b == 4) begin
                 add_pairs(b, 4'b1111, 0, 126, frame_time(b - 1, 1300));
@@ -1943,6 +1960,357 @@ module fdic_tb;
         admission_pass("admission_deadline");
     endtask
 
+    // ------------------------------------------------------------------------
+    // User disable
+    // ------------------------------------------------------------------------
+    // The user_off cases give each spectrum word with the cycle from which it
+    // is offered and the cycle in which the port takes it, the CTRL writes and
+    // STATUS reads with their cycles, the phase of every MAC start and the
+    // counts of dropped words and discarded blocks, all from the model. Their
+    // cycles count at the partition pins from the strobe of frame 0, with
+    // UO_BIAS added.
+    localparam int UO_BIAS         = 4096;
+    localparam int UO_MAX_ACCESS   = 64;
+    localparam int UO_LOOSE        = 0;
+    localparam int UO_EXACT        = 1;
+    localparam int UO_STATUS       = 2;
+    localparam int UO_STATUS_PHASE = 1320;
+
+    logic [64:0] uo_words_mem   [0:MAX_USR_WORDS-1];
+    logic [64:0] uo_access_mem  [0:UO_MAX_ACCESS-1];
+    logic [16:0] uo_macs_mem    [0:MAX_FRAMES-1];
+    logic [16:0] uo_counts_mem  [0:1];
+    int          uo_words;
+    int          uo_accesses;
+    bit          uo_accept_open [0:MAX_USR_WORDS-1];
+    longint      uo_accept_at   [0:MAX_USR_WORDS-1];
+
+    function automatic bit user_off_case();
+        return case_name == "user_off" || case_name == "user_off_sweep";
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
+        for (int i = 0; i < UO_MAX_ACCESS; i++) uo_access_mem[i] = {1'b1, 64'd0};
+        for (int i = 0; i < MAX_FRAMES; i++) uo_macs_mem[i] = {1'b1, 16'd0};
+        for (int i = 0; i < 2; i++) uo_counts_mem[i] = {1'b1, 16'd0};
+        $readmemh({folder, "words.hex"}, uo_words_mem);
+        $readmemh({folder, "access.hex"}, uo_access_mem);
+        $readmemh({folder, "macs.hex"}, uo_macs_mem);
+        $readmemh({folder, "counts.hex"}, uo_counts_mem);
+        uo_words = 0;
+        for (int i = 0; i < MAX_USR_WORDS; i++) if (uo_words_mem[i][64] === 1'b0) uo_words++;
+        uo_accesses = 0;
+        for (int i = 0; i < UO_MAX_ACCESS; i++) if (uo_access_mem[i][64] === 1'b0) uo_accesses++;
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
+    task automatic user_off_access(input int index);
+        logic [63:0] line;
+        longint      target;
+        longint      performed;
+        int          block;
+        int          kind;
+        string       what;
+        line = uo_access_mem[index][63:0];
+        block = int'(line[63:56]);
+        kind = int'(line[55:52]);
+        target = from_model(line[51:32]);
+        what = $sformatf("%s in phase %0d of frame %0d", kind == UO_STATUS ? "STATUS read" : $sformatf("CTRL write %03h", line[11:0]),
+                         target - pins(block, 0), block);
+        if (kind == UO_LOOSE) begin
+            wait_until(target);
+            apb_write(REG_CTRL, line[31:0]);
+            $display("INFO %s, started in its cycle", what);
+        end else if (kind == UO_EXACT) begin
+            wait_until(target - 30);
+            ctrl_write_in_cycle(line[31:0], target, what, performed);
+            $display("INFO %s, performed in cycle %0d", what, performed);
+        end else begin
+            wait_until(target - 30);
+            status_read_in_cycle(target, line[31:0], what);
+        end
+        if (kind != UO_STATUS) begin
+            expect_register(REG_CTRL, 32'hFFFF_FFFF, line[31:0], "CTRL read after the write");
+        end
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
+        next = 0;
+        for (int f = 0; f < frames; f++) begin
+            while (next < uo_accesses && from_model(uo_access_mem[next][51:32]) < pins(f, UO_STATUS_PHASE)) begin
+                user_off_access(next);
+                next++;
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
+        expect_register(REG_BLOCKS, 32'h0000_FFFF, frames, "BLOCK_COUNT");
+        expect_register(REG_USR_DROP, 32'h0000_FFFF, {16'd0, uo_counts_mem[0][15:0]}, "USR_DROP_COUNT");
+        expect_register(REG_USR_LATE, 32'h0000_FFFF, {16'd0, uo_counts_mem[1][15:0]}, "USR_LATE_COUNT");
+        expect_register(REG_COEF_DROP, 32'h0000_FFFF, 32'd0, "COEF_DROP_COUNT");
+        expect_register(REG_EXCLUDE, 32'hFFFF_FFFF, {8'(exclude[3]), 8'(exclude[2]), 8'(exclude[1]), 8'(exclude[0])},
+                        "EXCLUDE_COUNT");
+        expect_register(REG_OUT_DROP, 32'hFFFF_FFFF, 32'd0, "OUT_DROP_COUNT");
+    endtask
+
+    // CTRL read and write in the first pclk cycle after a reset ends, with
+    // user_off bits set before it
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
+        base = kind == RESET_APB ? 32'h0000_0300 : 32'd0;
+        wdata = write_first ? 32'h0000_0A00 : 32'h0000_0500;
+        what = $sformatf("CTRL %s in the first pclk cycle after the %s reset, user_off 3 before it",
+                         write_first ? "write of a00" : "read", reset_name(kind));
+        apb_write(REG_CTRL, 32'h0000_0300);
+        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0300, "CTRL before the reset");
+        landed = 1'b0;
+        @(posedge clk);
+        #(0.37 * clk_period);
+        reset_pulse(kind);
+        outcome = "";
+        for (int step = 0; step < 2; step++) begin
+            early = kind == RESET_CORE && $realtime - reset_release_time < 3.0 * PCLK_PERIOD;
+            write = (step == 0) == write_first;
+            if (write) begin
+                apb_access(1'b1, REG_CTRL, wdata, rdata, error, status);
+                landed = status == APB_OK && !error;
+            end else begin
+                apb_access(1'b0, REG_CTRL, 32'd0, rdata, error, status);
+                if (status == APB_OK && !error && rdata !== (landed ? wdata : base)) begin
+                    fail($sformatf("%s: CTRL reads %08h, expected %08h", what, rdata, landed ? wdata : base));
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
+        expect_register(REG_CTRL, 32'hFFFF_FFFF, landed ? wdata : base, what);
+        $display("INFO %s:%s", what, outcome);
+    endtask
+
+    task automatic user_off_pass(input string name);
+        case_name = name;
+        no_coef_events = 1'b1;
+        load_case();
+        load_user_off();
+        $display("INFO user_off pass on case %s: %0d frames, %0d words, %0d accesses", case_name, frames, uo_words,
+                 uo_accesses);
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
+        user_off_pass("user_off");
+
+        // Every bit set, then a core reset between the passes
+        apb_write(REG_CTRL, 32'h0000_0F01);
+        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0F01, "CTRL with every user_off bit set");
+        #(0.37 * clk_period);
+        reset_pulse(RESET_CORE);
+        repeat (4) @(posedge pclk);
+        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after a core reset with every user_off bit set");
+        user_off_pass("user_off_sweep");
+    endtask
+
     // ------------------------------------------------------------------------
     // Reset during a CTRL write
     // ------------------------------------------------------------------------
@@ -2667,6 +3035,13 @@ module fdic_tb;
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
 
