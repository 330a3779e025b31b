diff -ruN a/tb/fdic_tb.sv b/tb/fdic_tb.sv
--- a/tb/fdic_tb.sv
+++ b/tb/fdic_tb.sv
@@ -28,6 +28,8 @@
     localparam int SET_WORDS      = 768;
     localparam int MAX_USR_WORDS  = 8192;
     localparam int MAX_COEF_WORDS = 8192;
+    localparam int MAX_CTRL       = 32;
+    localparam longint MAC_TO_OUTPUT = 1722;
     localparam int WATCHDOG       = 160000;
     localparam real PCLK_PERIOD   = 25.0;
     localparam real PCLK_PHASE    = 3.3;
@@ -45,6 +47,11 @@
     localparam int READY_LOW    = 1;
     localparam int READY_RANDOM = 2;
 
+    localparam int PLACE_AHEAD = 0;
+    localparam int PLACE_M3    = 1;
+    localparam int PLACE_M2    = 2;
+    localparam int PLACE_M     = 3;
+
     // ------------------------------------------------------------------------
     // Design ports
     // ------------------------------------------------------------------------
@@ -148,6 +155,15 @@
     logic [64:0] coef_mem   [0:MAX_SETS*SET_WORDS-1];
     logic [24:0] exp_mem    [0:MAX_FRAMES*128-1];
     logic [16:0] blocks_mem [0:MAX_FRAMES-1];
+    logic [16:0] ctrl_mem   [0:MAX_CTRL-1];
+    int          ctrl_writes;
+
+    // CTRL.antenna_off and the sets as each MAC sees them
+    logic [3:0]  off_at_mac          [0:MAX_FRAMES-1];
+    logic [3:0]  coef_missing_at_mac [0:MAX_FRAMES-1];
+    logic [3:0]  coef_missing;
+    longint      mac_predicted       [0:MAX_FRAMES-1];
+    int          off_nonzero         [0:MAX_FRAMES-1];
 
     // ------------------------------------------------------------------------
     // Error reporting
@@ -503,6 +519,9 @@
                                  cycle, block, index % 128, out_data, exp_mem[index][23:0], blocks_mem[block][15:0]);
                     end
                 end
+                if (case_name == "antenna_off" && off_at_mac[block] == 4'hF && out_data !== 24'd0) begin
+                    off_nonzero[block]++;
+                end
                 if (index % 128 == 0) begin
                     first_out_cycle[block] = cycle;
                     first_out_stall[block] = stall_count;
@@ -813,7 +832,7 @@
         string folder;
         int ant_lines, usr_lines, coef_lines, exp_lines, block_lines;
         int want_frames, want_sets;
-        folder = {"tests/cases/", case_name, "/"};
+        folder = {"build/eco/tree/tests/cases/", case_name, "/"};
         for (int i = 0; i < MAX_FRAMES * 128; i++) begin
             ant_mem[i] = {1'b1, 96'd0};
             exp_mem[i] = {1'b1, 24'd0};
@@ -821,11 +840,15 @@
         for (int i = 0; i < MAX_FRAMES * 512; i++) usr_mem[i] = {1'b1, 48'd0};
         for (int i = 0; i < MAX_SETS * SET_WORDS; i++) coef_mem[i] = {1'b1, 64'd0};
         for (int i = 0; i < MAX_FRAMES; i++) blocks_mem[i] = {1'b1, 16'd0};
+        for (int i = 0; i < MAX_CTRL; i++) ctrl_mem[i] = {1'b1, 16'd0};
         $readmemh({folder, "ant.hex"}, ant_mem);
         $readmemh({folder, "usr.hex"}, usr_mem);
         $readmemh({folder, "coef.hex"}, coef_mem);
         $readmemh({folder, "exp.hex"}, exp_mem);
         $readmemh({folder, "blocks.hex"}, blocks_mem);
+        if (case_name == "antenna_off") begin
+            $readmemh({folder, "ctrl.hex"}, ctrl_mem);
+        end
         ant_lines = count_loaded97(MAX_FRAMES * 128);
         usr_lines = 0;
         for (int i = 0; i < MAX_FRAMES * 512; i++) if (usr_mem[i][48] === 1'b0) usr_lines++;
@@ -835,10 +858,17 @@
         for (int i = 0; i < MAX_FRAMES * 128; i++) if (exp_mem[i][24] === 1'b0) exp_lines++;
         block_lines = 0;
         for (int i = 0; i < MAX_FRAMES; i++) if (blocks_mem[i][16] === 1'b0) block_lines++;
+        ctrl_writes = 0;
+        for (int i = 0; i < MAX_CTRL; i++) if (ctrl_mem[i][16] === 1'b0) ctrl_writes++;
 
-        want_frames = (case_name == "antenna" || case_name == "coef") ? 12 : 10;
-        want_sets = case_name == "coef" ? 8 : 4;
+        want_frames = (case_name == "antenna" || case_name == "coef" || case_name == "antenna_off") ? 12 : 10;
+        want_sets = case_name == "coef" ? 8 : case_name == "antenna_off" ? 6 : 4;
         frames = want_frames;
+        if (case_name == "antenna_off" && ctrl_writes == 0) begin
+            fail($sformatf("case %s: ctrl.hex holds no write", folder));
+            $display("BENCH FAIL");
+            $fatal(1, "case data missing or incomplete");
+        end
         if (ant_lines != frames * 128 || usr_lines != frames * 512 || exp_lines != frames * 128
             || block_lines != frames || coef_lines != want_sets * SET_WORDS) begin
             fail($sformatf("case %s: lines read ant %0d usr %0d coef %0d exp %0d blocks %0d, expected %0d %0d %0d %0d %0d",
@@ -918,6 +948,12 @@
     endfunction
 
     function automatic void build_coef_schedule();
+        if (case_name == "antenna_off") begin
+            add_set(2, 4, 0, 399, frame_time(7, 1300), 0);
+            add_set(2, 4, 400, SET_WORDS - 1, frame_time(7, 1300), 1000);
+            add_set(0, 5, 0, SET_WORDS - 1, frame_time(9, 1300), 0);
+            return;
+        end
         if (case_name != "coef") begin
             return;
         end
@@ -959,6 +995,9 @@
         end
         wait_cycles(8);
 
+        if (case_name == "antenna_off") begin
+            align_to_pclk();
+        end
         apb_write(REG_CTRL, 32'd1);
         @(posedge clk);
         start_cycle = cycle + 40;
@@ -1000,11 +1039,16 @@
         logic [15:0] entry;
         logic [3:0]  parts;
         logic [3:0]  users;
+        logic [3:0]  coef_before;
         entry = blocks_mem[block][15:0];
         parts = entry[11:8];
         users = entry[7:4];
+        coef_before = ~coef_missing;
         apb_read(REG_STATUS, status);
         apb_read(REG_EXPONENT, exponent);
+        if (case_name == "antenna_off") begin
+            check_antenna_off_status(block, status, coef_before);
+        end
         if (!entry[12]) begin
             if (status[3:0] !== parts || status[7:4] !== users) begin
                 fail($sformatf("block %0d: STATUS %08h, expected partitions %h users %h (blocks.hex %04h)",
@@ -1117,6 +1161,9 @@
 
     // Per-test actions at frame phase 300 (after the STATUS read)
     task automatic frame_hook(input int frame);
+        if (test_name == "antenna_off") begin
+            antenna_off_hook(frame);
+        end
         if (test_name == "regs" && frame == 2) begin
             apb_write(REG_EXCLUDE, 32'hFFFF_FFFF);
             expect_register(REG_EXCLUDE, 32'hFFFF_FFFF, 32'd0, "EXCLUDE_COUNT after clear");
@@ -1466,6 +1513,339 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Antenna disable
+    // ------------------------------------------------------------------------
+    // The first MAC that each CTRL write of ctrl.hex reaches. A write performed
+    // at m - 3 or earlier reaches the MAC of its block, one at m - 2 or later
+    // the next.
+    function automatic void plan_antenna_off();
+        int first;
+        int place;
+        for (int b = 0; b < MAX_FRAMES; b++) begin
+            off_at_mac[b] = 4'h0;
+            coef_missing_at_mac[b] = 4'hF;
+            mac_predicted[b] = -1;
+            off_nonzero[b] = 0;
+        end
+        for (int w = 0; w < ctrl_writes; w++) begin
+            place = int'(ctrl_mem[w][7:4]);
+            first = int'(ctrl_mem[w][15:8]) + ((place == PLACE_M2 || place == PLACE_M) ? 1 : 0);
+            for (int b = first; b < MAX_FRAMES; b++) begin
+                off_at_mac[b] = ctrl_mem[w][3:0];
+            end
+        end
+    endfunction
+
+    // Sets in progress, from the accepted words (in address order in this case)
+    always @(posedge clk) begin : coef_tracker
+        longint since;
+        int     block;
+        if (!rst_n) begin
+            coef_missing = 4'hF;
+        end else if (coef_valid && coef_ready) begin
+            if (coef_addr == 10'd0) begin
+                coef_missing[coef_ant] = 1'b1;
+            end
+            if (coef_addr == 10'(SET_WORDS - 1)) begin
+                coef_missing[coef_ant] = 1'b0;
+            end
+        end
+        if (traffic_on && case_name == "antenna_off" && cycle >= frame_time(0, 0)) begin
+            since = cycle - frame_time(0, 0);
+            block = int'(since / longint'(FRAME_CYCLES));
+            if (since % longint'(FRAME_CYCLES) == 1064 && block < MAX_FRAMES) begin
+                coef_missing_at_mac[block] = coef_missing;
+            end
+        end
+    end
+
+    function automatic logic [3:0] summed_by_rule(input int block);
+        if (block == 0) begin
+            return 4'h0;
+        end
+        return ~off_at_mac[block] & ~coef_missing_at_mac[block];
+    endfunction
+
+    task automatic check_antenna_off_status(input int block, input logic [31:0] status, input logic [3:0] coef_before);
+        logic [3:0]  rule;
+        logic [3:0]  coef_after;
+        logic [31:0] exclude;
+        logic [31:0] expected;
+        int          count [0:3];
+        rule = summed_by_rule(block);
+        coef_after = ~coef_missing;
+        if (blocks_mem[block][11:8] !== rule) begin
+            fail($sformatf("block %0d: blocks.hex sums partitions %h, the include rule gives %h (antenna_off %h, sets missing %h)",
+                           block, blocks_mem[block][11:8], rule, off_at_mac[block], coef_missing_at_mac[block]));
+        end
+        if (status[3:0] !== rule) begin
+            fail($sformatf("block %0d: STATUS %08h sums partitions %h, the include rule gives %h (antenna_off %h, sets missing %h)",
+                           block, status, status[3:0], rule, off_at_mac[block], coef_missing_at_mac[block]));
+        end
+        if (status[11:8] !== (block == 0 ? 4'h0 : 4'hF)) begin
+            fail($sformatf("block %0d: STATUS %08h, frame_ok %h", block, status, status[11:8]));
+        end
+        if (status[15:12] !== coef_before && status[15:12] !== coef_after) begin
+            fail($sformatf("block %0d: STATUS %08h, coef_ok %h while the sets of %h are complete",
+                           block, status, status[15:12], coef_after));
+        end
+
+        for (int a = 0; a < 4; a++) count[a] = 0;
+        for (int b = 0; b <= block; b++) begin
+            rule = summed_by_rule(b);
+            for (int a = 0; a < 4; a++) if (!rule[a]) count[a]++;
+        end
+        expected = {8'(count[3]), 8'(count[2]), 8'(count[1]), 8'(count[0])};
+        apb_read(REG_EXCLUDE, exclude);
+        if (exclude !== expected) begin
+            fail($sformatf("after block %0d: EXCLUDE_COUNT %08h, expected %08h", block, exclude, expected));
+        end
+    endtask
+
+    // Core clock edges as the bench drives them, to place an access cycle
+    realtime clk_edge_time;
+    realtime pclk_edge_time;
+
+    always @(posedge clk) begin
+        clk_edge_time = $realtime;
+    end
+
+    always @(posedge pclk) begin
+        pclk_edge_time = $realtime;
+    end
+
+    // Core cycle at time t, which is not before the last clk edge
+    function automatic longint cycle_at(input realtime t);
+        return cycle + longint'($floor((t - clk_edge_time) / clk_period));
+    endfunction
+
+    function automatic bit pclk_edge_in(input longint target);
+        realtime start;
+        realtime edge_time;
+        start = clk_edge_time + real'(target - cycle) * clk_period;
+        edge_time = pclk_edge_time + PCLK_PERIOD * $ceil((start - pclk_edge_time) / PCLK_PERIOD);
+        return edge_time < start + clk_period;
+    endfunction
+
+    // Start the stream at one phase of pclk against clk, so that the cycles
+    // that the CTRL writes of the case can reach stay where they are when the
+    // sequence before the pass changes. The clocks repeat every 625 clk cycles.
+    task automatic align_to_pclk();
+        for (int edges = 0; edges < 300; edges++) begin
+            @(posedge pclk);
+            if ($realtime - clk_edge_time < 0.05) begin
+                #1;
+                return;
+            end
+        end
+        $display("INFO no pclk edge within 0.05 ns after a clk edge, stream not aligned to pclk");
+    endtask
+
+    // The core performs an access in the cycle that begins at the third clk
+    // edge after the pclk edge that captures it, so that edge must fall in
+    // cycle target - 3.
+    task automatic ctrl_write_in_cycle(input logic [31:0] wdata, input longint target, input string what,
+                                       output longint performed);
+        longint capture;
+        if (!pclk_edge_in(target - 3)) begin
+            fail($sformatf("%s: no pclk edge falls in cycle %0d, so access cycle %0d cannot be reached in this frame",
+                           what, target - 3, target));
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
+        apb_write(REG_CTRL, wdata);
+        performed = capture + 3;
+        if (performed != target) begin
+            fail($sformatf("%s: performed in cycle %0d, not in cycle %0d", what, performed, target));
+        end
+    endtask
+
+    // MAC start of a block from the first sample of the last block before it
+    // that summed a partition, which follows its own MAC start by 1,722 cycles.
+    // Blocks with every antenna off are passed over, so that a fault in their
+    // timing is reported once, by antenna_off_results.
+    task automatic predict_mac(input int block, output longint mac);
+        int reference;
+        reference = block - 1;
+        while (reference > 1 && off_at_mac[reference] == 4'hF) begin
+            reference--;
+        end
+        while (first_out_cycle[reference] < 0 && cycle < frame_time(block, 980)) begin
+            @(posedge clk);
+        end
+        if (first_out_cycle[reference] < 0) begin
+            fail($sformatf("block %0d: no first sample by %s, MAC of block %0d not predicted",
+                           reference, frame_phase(cycle), block));
+            mac = frame_time(block, 1064);
+        end else begin
+            mac = first_out_cycle[reference] - MAC_TO_OUTPUT + longint'(FRAME_CYCLES) * (longint'(block) - longint'(reference));
+        end
+    endtask
+
+    task automatic antenna_off_hook(input int frame);
+        logic [31:0] wdata;
+        longint      mac;
+        longint      target;
+        longint      performed;
+        int          place;
+        int          cycles_ahead;
+        string       what;
+        for (int w = 0; w < ctrl_writes; w++) begin
+            if (int'(ctrl_mem[w][15:8]) != frame) begin
+                continue;
+            end
+            place = int'(ctrl_mem[w][7:4]);
+            wdata = {24'd0, ctrl_mem[w][3:0], 4'b0001};
+            if (place == PLACE_AHEAD) begin
+                apb_write(REG_CTRL, wdata);
+                $display("INFO CTRL %02h written at %s, ahead of the MAC of block %0d", wdata[7:0], frame_phase(cycle), frame);
+            end else begin
+                cycles_ahead = place == PLACE_M3 ? 3 : place == PLACE_M2 ? 2 : 0;
+                predict_mac(frame, mac);
+                mac_predicted[frame] = mac;
+                target = mac - longint'(cycles_ahead);
+                what = $sformatf("CTRL write %02h in cycle m - %0d of block %0d", wdata[7:0], cycles_ahead, frame);
+                wait_until(target - 30);
+                ctrl_write_in_cycle(wdata, target, what, performed);
+                $display("INFO CTRL %02h performed in cycle %0d, m - %0d for the MAC of block %0d predicted at cycle %0d (%s)",
+                         wdata[7:0], performed, cycles_ahead, frame, mac, frame_phase(mac));
+            end
+            expect_register(REG_CTRL, 32'hFFFF_FFFF, wdata, "CTRL read after the write");
+        end
+    endtask
+
+    // Block timing and zero blocks after the pass. The antenna stream is
+    // steady, so MAC b starts 1,920 (b - 1) cycles after MAC 1, and every
+    // block, one with every antenna off included, is offered 1,722 cycles
+    // after its MAC start.
+    task automatic antenna_off_results();
+        longint mac;
+        longint mac_one;
+        int     latency;
+        int     latency_one;
+        string  line;
+        mac_one = first_out_cycle[1] - MAC_TO_OUTPUT;
+        latency_one = int'(first_out_cycle[1] - last_word_cycle[1]);
+        line = "";
+        for (int b = 1; b < frames; b++) begin
+            mac = mac_one + longint'(FRAME_CYCLES) * (longint'(b) - 1);
+            latency = int'(first_out_cycle[b] - last_word_cycle[b]);
+            if (mac_predicted[b] >= 0 && mac_predicted[b] != mac) begin
+                fail($sformatf("block %0d: the CTRL write was placed against a MAC start at cycle %0d, the stream puts it at %0d",
+                               b, mac_predicted[b], mac));
+            end
+            if (off_at_mac[b] != 4'hF) begin
+                if (first_out_cycle[b] != mac + MAC_TO_OUTPUT) begin
+                    fail($sformatf("block %0d: first sample at cycle %0d, m + %0d for its MAC start at m = %0d, expected m + %0d",
+                                   b, first_out_cycle[b], first_out_cycle[b] - mac, mac, MAC_TO_OUTPUT));
+                end
+                continue;
+            end
+            line = {line, $sformatf(" %0d", b)};
+            if (first_out_cycle[b] != mac + MAC_TO_OUTPUT || latency != latency_one) begin
+                fail($sformatf("block %0d with every antenna off: first sample at cycle %0d, m + %0d for its MAC start at m = %0d, latency %0d cycles; a block that sums partitions has m + %0d and %0d cycles",
+                               b, first_out_cycle[b], first_out_cycle[b] - mac, mac, latency, MAC_TO_OUTPUT, latency_one));
+            end
+            if (off_nonzero[b] != 0) begin
+                fail($sformatf("block %0d with every antenna off: %0d samples not zero", b, off_nonzero[b]));
+            end
+            if (blocks_mem[b][12]) begin
+                fail($sformatf("block %0d with every antenna off is a dropped block in blocks.hex", b));
+            end
+        end
+        if (line == "") begin
+            fail("no block with every antenna off");
+        end
+        $display("INFO blocks with every antenna off:%s; first samples of blocks 1 to %0d expected at m + %0d, %0d cycles apart",
+                 line, frames - 1, MAC_TO_OUTPUT, FRAME_CYCLES);
+    endtask
+
+    // CTRL read and write in the first pclk cycle after a reset ends. Within
+    // three pclk cycles of the core reset an access may end at once with
+    // pslverr and no effect; after presetn it is performed.
+    task automatic ctrl_after_reset(input int kind, input bit write_first);
+        logic [31:0] base;
+        logic [31:0] wdata;
+        logic [31:0] rdata;
+        bit          error;
+        int          status;
+        bit          landed;
+        bit          early;
+        bit          write;
+        string       access;
+        string       what;
+        string       outcome;
+        base = kind == RESET_APB ? 32'h0000_0030 : 32'd0;
+        wdata = write_first ? 32'h0000_00A0 : 32'h0000_0050;
+        access = "read";
+        if (write_first) begin
+            access = "write";
+        end
+        what = $sformatf("CTRL %s in the first pclk cycle after the %s reset", access, reset_name(kind));
+        apb_write(REG_CTRL, 32'h0000_0030);
+        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0030, "CTRL before the reset");
+        landed = 1'b0;
+        @(posedge clk);
+        #(0.37 * clk_period);
+        reset_pulse(kind);
+        outcome = "";
+        for (int step = 0; step < 2; step++) begin
+            early = kind == RESET_CORE && $realtime - reset_release_time < 3.0 * PCLK_PERIOD;
+            write = (step == 0) == write_first;
+            access = "read";
+            if (write) begin
+                access = "write";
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
+                fail($sformatf("%s: the %s did not complete (status %0d)", what, access, status));
+            end else if (error && !early) begin
+                fail($sformatf("%s: the %s ended with pslverr %0.1f ns after the reset ended", what, access,
+                               $realtime - reset_release_time));
+            end
+            outcome = {outcome, $sformatf(" %s %0s", access, error ? "refused" : "performed")};
+        end
+        repeat (4) @(posedge pclk);
+        expect_register(REG_CTRL, 32'hFFFF_FFFF, landed ? wdata : base, what);
+        $display("INFO %s:%s", what, outcome);
+    endtask
+
+    task automatic antenna_off_run();
+        power_up(0);
+        ctrl_after_reset(RESET_CORE, 1'b1);
+        ctrl_after_reset(RESET_CORE, 1'b0);
+        ctrl_after_reset(RESET_APB, 1'b1);
+        ctrl_after_reset(RESET_APB, 1'b0);
+        start_pass();
+        run_frames(frames);
+        finish_pass();
+        collect_latency();
+        report_coef_sets();
+        antenna_off_results();
+        check_counters(0, 1'b0);
+    endtask
+
+    // ------------------------------------------------------------------------
     // Main sequence
     // ------------------------------------------------------------------------
     task automatic normal_run();
@@ -1544,7 +1924,7 @@
         end
 
         case (test_name)
-            "workload", "latency", "users", "antenna", "backpressure", "coef": case_name = test_name;
+            "workload", "latency", "users", "antenna", "backpressure", "coef", "antenna_off": case_name = test_name;
             "core_reset", "apb_reset", "both_resets", "regs": case_name = "workload";
             default: begin
                 $display("ERROR unknown test %s", test_name);
@@ -1552,8 +1932,9 @@
                 $fatal(1, "unknown test");
             end
         endcase
-        no_coef_events = case_name != "coef";
+        no_coef_events = case_name != "coef" && case_name != "antenna_off";
         load_case();
+        plan_antenna_off();
         $display("INFO test %s on case %s: %0d frames, clk %.3f ns, pclk %.1f ns", test_name, case_name, frames,
                  clk_period, PCLK_PERIOD);
         latency_max = 0;
@@ -1566,6 +1947,7 @@
             "core_reset":  core_reset_run(RESET_CORE);
             "both_resets": core_reset_run(RESET_BOTH);
             "apb_reset":   apb_reset_run();
+            "antenna_off": antenna_off_run();
             default:       normal_run();
         endcase
 
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=core_reset",
       "+test=apb_reset",
       "+test=both_resets",
-      "+test=regs"
+      "+test=regs",
+      "+test=antenna_off"
     ]
   },
   "spec": "doc/plan.rst",
