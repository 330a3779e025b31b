// ----------------------------------------------------------------------------
// fdic_tb.sv
// Self-checking testbench of the canceller top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fdic_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam logic [11:0] REG_ID        = 12'h000;
    localparam logic [11:0] REG_CTRL      = 12'h004;
    localparam logic [11:0] REG_STATUS    = 12'h008;
    localparam logic [11:0] REG_EXPONENT  = 12'h00C;
    localparam logic [11:0] REG_BLOCKS    = 12'h010;
    localparam logic [11:0] REG_USR_DROP  = 12'h014;
    localparam logic [11:0] REG_USR_LATE  = 12'h018;
    localparam logic [11:0] REG_COEF_DROP = 12'h01C;
    localparam logic [11:0] REG_EXCLUDE   = 12'h020;
    localparam logic [11:0] REG_OUT_DROP  = 12'h024;
    localparam logic [11:0] REG_USER_CTRL = 12'h028;
    localparam logic [11:0] REG_SCRATCH   = 12'h02C;
    localparam logic [31:0] ID_VALUE      = 32'h46444943;

    localparam int SAMPLE_SPACING = 15;
    localparam int FRAME_CYCLES   = 128 * SAMPLE_SPACING;
    localparam int MAX_FRAMES     = 21;
    localparam int MAX_SETS       = 8;
    localparam int SET_WORDS      = 768;
    localparam int MAX_USR_WORDS  = 8192;
    localparam int MAX_COEF_WORDS = 9216;
    localparam int MAX_CTRL       = 32;
    localparam longint MAC_TO_OUTPUT = 1722;
    localparam int WATCHDOG       = 160000;
    localparam int REGS_WATCHDOG  = 480000;
    localparam real PCLK_PERIOD   = 25.0;
    localparam real PCLK_PHASE    = 3.3;
    localparam real APB_RESET_NS  = 100.0;

    localparam int APB_OK      = 0;
    localparam int APB_ABORTED = 1;
    localparam int APB_TIMEOUT = 2;

    localparam int RESET_CORE = 1;
    localparam int RESET_APB  = 2;
    localparam int RESET_BOTH = 3;

    localparam int READY_HIGH   = 0;
    localparam int READY_LOW    = 1;
    localparam int READY_RANDOM = 2;

    localparam int PLACE_AHEAD = 0;
    localparam int PLACE_M3    = 1;
    localparam int PLACE_M2    = 2;
    localparam int PLACE_M     = 3;

    // Antenna port to partition pins, as for the frame strobe
    localparam int INPUT_DEPTH = 3;

    // Frames of the stream between two restarts
    localparam int SEGMENT_FRAMES = 3;

    // ------------------------------------------------------------------------
    // Design ports
    // ------------------------------------------------------------------------
    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic        test_mode = 1'b0;

    logic [23:0] ant_data [0:3];
    logic [3:0]  ant_valid = 4'b0;

    logic [47:0] usr_data = 48'd0;
    logic [1:0]  usr_user = 2'd0;
    logic [6:0]  usr_pair = 7'd0;
    logic        usr_valid = 1'b0;
    wire         usr_ready;

    logic [63:0] coef_data = 64'd0;
    logic [9:0]  coef_addr = 10'd0;
    logic [1:0]  coef_ant = 2'd0;
    logic        coef_valid = 1'b0;
    wire         coef_ready;

    wire  [23:0] out_data;
    wire         out_valid;
    logic        out_ready = 1'b1;

    logic [11:0] apb_paddr = 12'd0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = 32'd0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    wire  [8:0]  scan_out;

    initial begin
        for (int a = 0; a < 4; a++) begin
            ant_data[a] = 24'd0;
        end
    end

    fdic dut (
        .ant0_data   (ant_data[0]),
        .ant0_valid  (ant_valid[0]),
        .ant1_data   (ant_data[1]),
        .ant1_valid  (ant_valid[1]),
        .ant2_data   (ant_data[2]),
        .ant2_valid  (ant_valid[2]),
        .ant3_data   (ant_data[3]),
        .ant3_valid  (ant_valid[3]),
        .usr_data    (usr_data),
        .usr_user    (usr_user),
        .usr_pair    (usr_pair),
        .usr_valid   (usr_valid),
        .usr_ready   (usr_ready),
        .coef_data   (coef_data),
        .coef_addr   (coef_addr),
        .coef_ant    (coef_ant),
        .coef_valid  (coef_valid),
        .coef_ready  (coef_ready),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (1'b0),
        .scan_in     (9'd0),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Run settings and case data
    // ------------------------------------------------------------------------
    string       test_name;
    string       case_name;
    int          seed;
    real         clk_period = 8.68;
    real         core_reset_ns;
    bit          setup_done = 1'b0;
    int          frames;
    int          errors = 0;

    // The admission passes, at early MAC starts and at the deadline
    function automatic bit admission_case();
        return case_name == "admission" || case_name == "admission_deadline";
    endfunction

    // One bit wider than the data, so lines that the file did not fill keep the top bit
    logic [96:0] ant_mem    [0:MAX_FRAMES*128-1];
    logic [48:0] usr_mem    [0:MAX_FRAMES*512-1];
    logic [64:0] coef_mem   [0:MAX_SETS*SET_WORDS-1];
    logic [24:0] exp_mem    [0:MAX_FRAMES*128-1];
    logic [16:0] blocks_mem [0:MAX_FRAMES-1];
    logic [16:0] ctrl_mem   [0:MAX_CTRL-1];
    int          ctrl_writes;

    // CTRL.antenna_off and the sets as each MAC sees them
    logic [3:0]  off_at_mac          [0:MAX_FRAMES-1];
    logic [3:0]  coef_missing_at_mac [0:MAX_FRAMES-1];
    logic [3:0]  coef_missing;
    longint      mac_predicted       [0:MAX_FRAMES-1];
    int          off_nonzero         [0:MAX_FRAMES-1];

    // ------------------------------------------------------------------------
    // Error reporting
    // ------------------------------------------------------------------------
    function automatic void fail(string message);
        errors++;
        if (errors <= 60) begin
            $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
        end
        if (errors == 60) begin
            $display("ERROR further errors are counted but not printed");
        end
    endfunction

    // ------------------------------------------------------------------------
    // Clocks and cycle count
    // ------------------------------------------------------------------------
    longint cycle = 0;

    initial begin
        wait (setup_done);
        forever begin
            #(clk_period / 2.0) clk = ~clk;
        end
    end

    // pclk is asynchronous to clk, so the bench may stretch one low phase
    // while the APB is idle to move its edges against clk.
    real pclk_slip = 0.0;

    initial begin
        wait (setup_done);
        #(PCLK_PHASE);
        forever begin
            #(PCLK_PERIOD / 2.0) pclk = ~pclk;
            if (!pclk && pclk_slip > 0.0) begin
                #(pclk_slip);
                pclk_slip = 0.0;
            end
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic wait_until(input longint target);
        while (cycle < target) begin
            @(posedge clk);
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Watchdog
    initial begin
        int limit;
        wait (setup_done);
        // The regs run also carries the user_off passes and the map sweep.
        limit = test_name == "regs" ? REGS_WATCHDOG : WATCHDOG;
        #(limit * clk_period);
        $display("ERROR watchdog expired after %0d cycles", limit);
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

    // ------------------------------------------------------------------------
    // Frame timing
    // ------------------------------------------------------------------------
    // Frame f ends with sample 128f+127 and its strobe follows that sample by
    // a few cycles of input pipeline. Every event below is placed with a
    // margin of 20 cycles or more against that estimate.
    longint start_cycle;

    function automatic longint frame_time(input int frame, input int phase);
        return start_cycle + longint'(FRAME_CYCLES) * frame + (FRAME_CYCLES - SAMPLE_SPACING) + phase;
    endfunction

    bit traffic_on = 1'b0;

    function automatic bit in_latency_hold(input longint now);
        longint since;
        int phase;
        if (!traffic_on || now < frame_time(0, 40)) begin
            return 1'b0;
        end
        since = now - frame_time(0, 0);
        phase = int'(since % FRAME_CYCLES);
        return phase >= 1290 || phase <= 520;
    endfunction

    // ------------------------------------------------------------------------
    // Antenna driver
    // ------------------------------------------------------------------------
    bit     ant_run = 1'b0;
    bit     ant_noise = 1'b0;
    int     ant_index;
    int     ant_end;
    longint ant_next;

    // Driver cycle of each frame's first sample
    longint frame_sent [0:MAX_FRAMES-1];

    // Samples outside the stream, sent between two restart segments
    bit     junk_run = 1'b0;
    longint junk_next;
    longint junk_last;
    int     junk_sent;

    function automatic bit ant_gap(input int antenna, input int sample);
        if (case_name == "antenna") begin
            if (antenna == 2 && sample >= 4 * 128 && sample < 7 * 128) begin
                return 1'b1;
            end
            if (antenna == 1 && sample == 9 * 128 + 64) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    always @(posedge clk) begin
        if (ant_run && cycle >= ant_next && ant_index < ant_end) begin
            for (int a = 0; a < 4; a++) begin
                ant_data[a]  <= ant_mem[ant_index][24*a +: 24];
                ant_valid[a] <= !ant_gap(a, ant_index);
            end
            if (ant_index % 128 == 0) begin
                frame_sent[ant_index / 128] <= cycle;
            end
            ant_index <= ant_index + 1;
            ant_next  <= ant_next + SAMPLE_SPACING;
            if (junk_run && ant_index == ant_end - 1) begin
                junk_next <= ant_next + SAMPLE_SPACING;
                junk_last <= 64'h7FFF_FFFF_FFFF;
            end
        end else if (junk_run && cycle >= junk_next && junk_next <= junk_last) begin
            for (int a = 0; a < 4; a++) begin
                ant_data[a] <= 24'($urandom);
            end
            ant_valid <= 4'hF;
            junk_sent <= junk_sent + 1;
            // The last one lands exactly on junk_last, never closer than the spacing
            if (junk_last - (cycle + SAMPLE_SPACING) > 0 && junk_last - (cycle + SAMPLE_SPACING) < SAMPLE_SPACING) begin
                junk_next <= junk_last;
            end else begin
                junk_next <= cycle + SAMPLE_SPACING;
            end
        end else if (ant_noise && cycle % SAMPLE_SPACING == 0) begin
            for (int a = 0; a < 4; a++) begin
                ant_data[a] <= 24'($urandom);
            end
            ant_valid <= 4'($urandom);
        end else begin
            ant_valid <= 4'b0;
        end
    end

    // ------------------------------------------------------------------------
    // User spectrum schedule and driver
    // ------------------------------------------------------------------------
    int     usr_count;
    int     usr_position;
    bit     usr_run = 1'b0;
    bit     usr_noise = 1'b0;
    int     usr_block_of [0:MAX_USR_WORDS-1];
    int     usr_user_of  [0:MAX_USR_WORDS-1];
    int     usr_pair_of  [0:MAX_USR_WORDS-1];
    longint usr_time_of  [0:MAX_USR_WORDS-1];
    int     usr_line_of  [0:MAX_USR_WORDS-1];

    // Offer and acceptance of each word, and a source that offers a word no
    // sooner than usr_pace_of cycles after the word before
    int     usr_pace_of    [0:MAX_USR_WORDS-1];
    bit     usr_unheld_of  [0:MAX_USR_WORDS-1];
    longint usr_offer_of   [0:MAX_USR_WORDS-1];
    longint usr_accept_of  [0:MAX_USR_WORDS-1];
    longint usr_offered = 0;

    // Latency bookkeeping
    longint last_word_cycle  [0:MAX_FRAMES-1];
    longint last_word_stall  [0:MAX_FRAMES-1];
    longint first_out_cycle  [0:MAX_FRAMES-1];
    longint first_out_stall  [0:MAX_FRAMES-1];
    longint stall_count = 0;
    int     latency_max;
    int     latency_blocks;
    int     latency_skipped;

    function automatic void add_word(input int block, input int user, input int pair, input longint not_before);
        if (usr_count >= MAX_USR_WORDS) begin
            fail("user schedule overflow");
            return;
        end
        usr_block_of[usr_count] = block;
        usr_user_of[usr_count]  = user;
        usr_pair_of[usr_count]  = pair;
        usr_time_of[usr_count]  = not_before;
        usr_line_of[usr_count]  = (block * 4 + user) * 128 + pair;
        usr_count++;
    endfunction

    // A word whose data comes from another block, to show whether it was used
    function automatic void add_word_from(input int block, input int user, input int pair, input longint not_before,
                                          input int data_block);
        add_word(block, user, pair, not_before);
        usr_line_of[usr_count - 1] = (data_block * 4 + user) * 128 + pair;
    endfunction

    // Pairs first..last of the users in the mask, interleaved by pair
    function automatic void add_pairs(input int block, input logic [3:0] users, input int first, input int last,
                                      input longint not_before);
        for (int p = first; p <= last; p++) begin
            for (int u = 0; u < 4; u++) begin
                if (users[u]) begin
                    add_word(block, u, p, not_before);
                end
            end
        end
    endfunction

    function automatic logic [3:0] users_taken(input int block);
        return blocks_mem[block][7:4];
    endfunction

    always @(posedge clk) begin : usr_driver
        bit free;
        int position;
        logic [3:0] taken;
        free = !usr_valid;
        if (usr_valid && usr_ready) begin
            free = 1'b1;
            if (usr_run) begin
                position = usr_position;
                usr_accept_of[position] = cycle;
                if (usr_pair == 7'd127 && in_latency_hold(cycle) && !usr_unheld_of[position]) begin
                    fail($sformatf("pair 127 of user %0d block %0d accepted at frame phase %0d, inside the latency hold",
                                   usr_user, usr_block_of[position], (cycle - frame_time(0, 0)) % FRAME_CYCLES));
                end
                taken = users_taken(usr_block_of[position]);
                if (usr_block_of[position] < frames && taken[usr_user_of[position]]) begin
                    last_word_cycle[usr_block_of[position]] = cycle;
                    last_word_stall[usr_block_of[position]] = stall_count;
                end
                usr_position = position + 1;
            end
        end
        if (usr_run && free && usr_position < usr_count && cycle >= usr_time_of[usr_position]
            && cycle + 1 >= usr_offered + usr_pace_of[usr_position]) begin
            position = usr_position;
            usr_offered = cycle + 1;
            usr_offer_of[position] = cycle + 1;
            usr_valid <= 1'b1;
            usr_user  <= 2'(usr_user_of[position]);
            usr_pair  <= 7'(usr_pair_of[position]);
            usr_data  <= usr_mem[usr_line_of[position]][47:0];
        end else if (usr_noise && free) begin
            usr_valid <= 1'($urandom);
            usr_user  <= 2'($urandom);
            usr_pair  <= 7'($urandom);
            usr_data  <= {16'($urandom), 32'($urandom)};
        end else if (free || (!usr_run && !usr_noise)) begin
            usr_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient schedule and driver
    // ------------------------------------------------------------------------
    int     coef_count;
    int     coef_position;
    bit     coef_run = 1'b0;
    bit     coef_noise = 1'b0;
    int     coef_ant_of   [0:MAX_COEF_WORDS-1];
    int     coef_addr_of  [0:MAX_COEF_WORDS-1];
    int     coef_line_of  [0:MAX_COEF_WORDS-1];
    longint coef_time_of  [0:MAX_COEF_WORDS-1];
    int     coef_pause_of [0:MAX_COEF_WORDS-1];
    longint coef_accepted [0:MAX_COEF_WORDS-1];
    longint coef_last_accept;

    function automatic void add_coef(input int antenna, input int address, input int line, input longint not_before,
                                     input int pause);
        if (coef_count >= MAX_COEF_WORDS) begin
            fail("coefficient schedule overflow");
            return;
        end
        coef_ant_of[coef_count]   = antenna;
        coef_addr_of[coef_count]  = address;
        coef_line_of[coef_count]  = line;
        coef_time_of[coef_count]  = not_before;
        coef_pause_of[coef_count] = pause;
        coef_count++;
    endfunction

    function automatic void add_set(input int antenna, input int set, input int first, input int last,
                                    input longint not_before, input int pause);
        for (int a = first; a <= last; a++) begin
            add_coef(antenna, a, set * SET_WORDS + a, not_before, a == first ? pause : 0);
        end
    endfunction

    // Sets 0..3 with their words interleaved. The antennas join four rounds
    // apart and antenna 0 sends in every other round, so antenna 0 starts
    // first and ends last while antenna 1 ends first. Every set then starts
    // and ends while others are open. In the coef case antenna 2 restarts
    // its set after 100 words.
    int initial_coef_words;

    function automatic void add_initial_sets();
        int join_round [0:3];
        int period     [0:3];
        int sent       [0:3];
        int length     [0:3];
        int restart_at [0:3];
        int remaining;
        int address;
        join_round = '{0, 4, 8, 12};
        period = '{2, 1, 1, 1};
        remaining = 0;
        for (int a = 0; a < 4; a++) begin
            sent[a] = 0;
            restart_at[a] = (case_name == "coef" && a == 2) ? 100 : 0;
            length[a] = restart_at[a] + SET_WORDS;
            remaining += length[a];
        end
        for (int round = 0; remaining > 0; round++) begin
            for (int a = 0; a < 4; a++) begin
                if (round >= join_round[a] && (round - join_round[a]) % period[a] == 0 && sent[a] < length[a]) begin
                    address = sent[a] < restart_at[a] ? sent[a] : sent[a] - restart_at[a];
                    add_coef(a, address, a * SET_WORDS + address, 0, 0);
                    sent[a]++;
                    remaining--;
                end
            end
        end
        initial_coef_words = coef_count;
    endfunction

    always @(posedge clk) begin : coef_driver
        bit free;
        int position;
        free = !coef_valid;
        if (coef_valid && coef_ready) begin
            free = 1'b1;
            coef_last_accept = cycle;
            if (coef_run) begin
                coef_accepted[coef_position] = cycle;
                coef_position = coef_position + 1;
            end
        end
        position = coef_position;
        if (coef_run && free && position < coef_count && cycle >= coef_time_of[position]
            && cycle >= coef_last_accept + coef_pause_of[position]) begin
            coef_valid <= 1'b1;
            coef_ant   <= 2'(coef_ant_of[position]);
            coef_addr  <= 10'(coef_addr_of[position]);
            coef_data  <= coef_mem[coef_line_of[position]][63:0];
        end else if (coef_noise && free) begin
            coef_valid <= 1'($urandom);
            coef_ant   <= 2'($urandom);
            coef_addr  <= 10'($urandom);
            coef_data  <= {32'($urandom), 32'($urandom)};
        end else if (free || (!coef_run && !coef_noise)) begin
            coef_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Output monitor and out_ready
    // ------------------------------------------------------------------------
    bit     out_check = 1'b0;
    int     out_count;
    int     out_mismatches;
    int     block_mismatches [0:MAX_FRAMES-1];
    int     block_unknown    [0:MAX_FRAMES-1];
    int     ready_mode = READY_HIGH;
    bit     out_stall = 1'b0;
    longint stall_start;
    longint stall_release;
    bit     out_noise = 1'b0;

    always @(posedge clk) begin : out_monitor
        int index;
        int block;
        if (out_stall && out_valid && !out_ready) begin
            stall_count = stall_count + 1;
        end
        if (out_valid && out_ready && out_check) begin
            index = out_count;
            block = index / 128;
            if (index >= frames * 128) begin
                fail($sformatf("output sample %0d beyond the %0d expected", index, frames * 128));
            end else begin
                if (out_data !== exp_mem[index][23:0]) begin
                    out_mismatches++;
                    block_mismatches[block]++;
                    if ($isunknown(out_data)) begin
                        block_unknown[block]++;
                    end
                    if (out_mismatches <= 8) begin
                        $display("ERROR at cycle %0d: block %0d sample %0d: out_data %06h, expected %06h (blocks.hex %04h)",
                                 cycle, block, index % 128, out_data, exp_mem[index][23:0], blocks_mem[block][15:0]);
                    end
                end
                if (case_name == "antenna_off" && off_at_mac[block] == 4'hF && out_data !== 24'd0) begin
                    off_nonzero[block]++;
                end
                if (index % 128 == 0) begin
                    first_out_cycle[block] = cycle;
                    first_out_stall[block] = stall_count;
                end
            end
            out_count = index + 1;
        end

        // Backpressure case: a long stall that forces the drop of block 5, then random ready
        if (out_check && case_name == "backpressure") begin
            if (!out_stall && ready_mode == READY_HIGH && out_count == 3 * 128 && stall_start == 0) begin
                ready_mode = READY_LOW;
                out_stall = 1'b1;
            end
            if (out_stall && stall_start == 0 && out_valid && !out_ready) begin
                stall_start = cycle;
                stall_release = cycle + 2000;
                if (stall_release < frame_time(5, 1400)) begin
                    stall_release = frame_time(5, 1400);
                end
                $display("INFO out_ready held low from cycle %0d to %0d (%0d cycles after the first sample of block 3)",
                         cycle, stall_release, stall_release - cycle);
            end
            if (out_stall && stall_start != 0 && cycle >= stall_release) begin
                ready_mode = READY_HIGH;
                out_stall = 1'b0;
            end
            if (ready_mode == READY_HIGH && out_count >= 7 * 128) begin
                ready_mode = READY_RANDOM;
            end
        end

        if (out_noise || ready_mode == READY_RANDOM) begin
            out_ready <= 1'($urandom);
        end else begin
            out_ready <= ready_mode == READY_HIGH;
        end
    end

    // ------------------------------------------------------------------------
    // Port checks in the core clock domain
    // ------------------------------------------------------------------------
    bit     enable_off = 1'b1;
    bit     checks_on = 1'b0;
    int     release_edges = 0;
    logic   held_valid = 1'b0;
    logic   [23:0] held_data;

    always @(posedge clk) begin : core_checks
        if (checks_on) begin
            if (!rst_n || (release_edges < 2 && !test_mode)) begin
                if (usr_ready !== 1'b0 || coef_ready !== 1'b0 || out_valid !== 1'b0) begin
                    fail($sformatf("core in reset (rst_n %b, %0d edges after release): usr_ready %b coef_ready %b out_valid %b, all must be low",
                                   rst_n, release_edges, usr_ready, coef_ready, out_valid));
                end
            end else begin
                if ($isunknown({usr_ready, coef_ready, out_valid})) begin
                    fail($sformatf("unknown control output: usr_ready %b coef_ready %b out_valid %b",
                                   usr_ready, coef_ready, out_valid));
                end
                if (held_valid && !(out_valid === 1'b1 && out_data === held_data)) begin
                    fail($sformatf("output changed before it was accepted: out_valid %b out_data %06h, held %06h",
                                   out_valid, out_data, held_data));
                end
                if (enable_off && usr_ready === 1'b1) begin
                    fail("usr_ready high while CTRL.enable is 0");
                end
            end
        end
        if (!rst_n) begin
            release_edges = 0;
        end else if (release_edges < 2) begin
            release_edges++;
        end
        held_valid = rst_n && out_valid === 1'b1 && out_ready === 1'b0;
        held_data = out_data;
    end

    // Asserted asynchronously, so the outputs must fall without a clock edge
    always @(negedge rst_n) begin
        if (checks_on) begin
            #0.2;
            if (usr_ready !== 1'b0 || coef_ready !== 1'b0 || out_valid !== 1'b0) begin
                fail("usr_ready, coef_ready or out_valid still high 0.2 ns after rst_n fell");
            end
        end
    end

    // ------------------------------------------------------------------------
    // APB checks and master
    // ------------------------------------------------------------------------
    always @(posedge pclk) begin : apb_checks
        if (checks_on) begin
            if (!presetn) begin
                if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0) begin
                    fail($sformatf("presetn low: pready %b pslverr %b prdata %08h, all must be 0",
                                   apb_pready, apb_pslverr, apb_prdata));
                end
            end else if (apb_psel && apb_penable && $isunknown(apb_pready)) begin
                fail("apb_pready unknown in an access phase");
            end
        end
    end

    always @(negedge presetn) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        if (checks_on) begin
            #0.2;
            if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0) begin
                fail("APB outputs not cleared 0.2 ns after presetn fell");
            end
        end
    end

    real apb_done_time;

    // Drives from the current time, so the next pclk edge is the setup edge
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error, output int status);
        int  waited;
        bit  whole_in_reset;
        rdata = 32'd0;
        error = 1'b0;
        status = APB_OK;
        if (!presetn) begin
            status = APB_ABORTED;
            return;
        end
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_paddr   <= address;
        apb_pwrite  <= write;
        apb_pwdata  <= wdata;
        @(posedge pclk);
        if (!presetn) begin
            status = APB_ABORTED;
            apb_done_time = $realtime;
            return;
        end
        whole_in_reset = !rst_n;
        monitor_setup(write, address);
        apb_penable <= 1'b1;
        waited = 0;
        forever begin
            @(posedge pclk);
            if (!presetn) begin
                status = APB_ABORTED;
                break;
            end
            whole_in_reset = whole_in_reset && !rst_n && waited == 0;
            if (apb_pready === 1'b1) begin
                rdata = apb_prdata;
                error = apb_pslverr;
                monitor_response(write, address, wdata, rdata, error);
                if ($isunknown({apb_pslverr, write ? 32'd0 : apb_prdata})) begin
                    fail($sformatf("APB %s %03h ended with unknown pslverr %b or prdata %08h",
                                   write ? "write" : "read", address, apb_pslverr, apb_prdata));
                end
                if (whole_in_reset && (apb_pslverr !== 1'b1 || apb_prdata !== 32'd0)) begin
                    fail($sformatf("APB %s %03h during core reset: pslverr %b prdata %08h, expected 1 and 0",
                                   write ? "write" : "read", address, apb_pslverr, apb_prdata));
                end
                break;
            end
            if (whole_in_reset) begin
                fail($sformatf("APB access to %03h during core reset did not end in its first access cycle", address));
                whole_in_reset = 1'b0;
            end
            waited++;
            if (waited > 100) begin
                fail($sformatf("APB %s %03h: no pready after 100 pclk cycles", write ? "write" : "read", address));
                status = APB_TIMEOUT;
                break;
            end
        end
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        apb_done_time = $realtime;
    endtask

    // APB master process
    // Every transfer of the bench runs here, and apb_access only hands over
    // its arguments and waits, in the same time step. Verilator inlines a
    // task at each of its calls, and a whole transfer inlined at every call
    // made the main process too large for the compiler. The bench starts one
    // transfer at a time, from the main process only.
    bit          apb_busy = 1'b0;
    bit          apb_req_write;
    logic [11:0] apb_req_address;
    logic [31:0] apb_req_wdata;
    logic [31:0] apb_req_rdata;
    bit          apb_req_error;
    int          apb_req_status;

    initial begin : apb_master
        forever begin
            wait (apb_busy);
            apb_transfer(apb_req_write, apb_req_address, apb_req_wdata, apb_req_rdata, apb_req_error, apb_req_status);
            apb_busy = 1'b0;
        end
    end

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int status);
        apb_req_write   = write;
        apb_req_address = address;
        apb_req_wdata   = wdata;
        apb_busy        = 1'b1;
        wait (!apb_busy);
        rdata  = apb_req_rdata;
        error  = apb_req_error;
        status = apb_req_status;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
        bit error;
        int status;
        apb_access(1'b0, address, 32'd0, rdata, error, status);
        if (status != APB_OK || error) begin
            fail($sformatf("APB read %03h: status %0d pslverr %b", address, status, error));
        end
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        bit error;
        int status;
        if (address == REG_CTRL) begin
            enable_off = 1'b0;
        end
        apb_access(1'b1, address, wdata, rdata, error, status);
        if (status != APB_OK || error) begin
            fail($sformatf("APB write %03h: status %0d pslverr %b", address, status, error));
        end
        if (address == REG_CTRL && status == APB_OK && !error) begin
            enable_off = !wdata[0];
        end
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                   input string what);
        logic [31:0] value;
        apb_read(address, value);
        if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                           what, address, value, expected, mask));
        end
    endtask

    // ------------------------------------------------------------------------
    // Register table
    // ------------------------------------------------------------------------
    // Reset values, read bits and access kinds by word, kept apart from the model
    localparam int REGISTER_WORDS = 12;
    localparam int READ_ONLY      = 0;
    localparam int READ_WRITE     = 1;
    localparam int WRITE_CLEARS   = 2;

    string       register_names  [0:REGISTER_WORDS-1] = '{"ID", "CTRL", "STATUS", "EXPONENT", "BLOCK_COUNT",
                                                          "USR_DROP_COUNT", "USR_LATE_COUNT", "COEF_DROP_COUNT",
                                                          "EXCLUDE_COUNT", "OUT_DROP_COUNT", "USER_CTRL", "SCRATCH"};
    int          register_access [0:REGISTER_WORDS-1] = '{READ_ONLY, READ_WRITE, READ_ONLY, READ_ONLY, WRITE_CLEARS,
                                                          WRITE_CLEARS, WRITE_CLEARS, WRITE_CLEARS, WRITE_CLEARS,
                                                          WRITE_CLEARS, READ_WRITE, READ_WRITE};
    logic [31:0] register_reset  [0:REGISTER_WORDS-1] = '{32'h4644_4943, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
                                                          32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    logic [31:0] register_bits   [0:REGISTER_WORDS-1] = '{32'hFFFF_FFFF, 32'h0000_00F1, 32'h0001_FFFF, 32'h000F_FFFF,
                                                          32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF,
                                                          32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_00F0, 32'hFFFF_FFFF};

    function automatic string word_name(input logic [11:0] address);
        return address[11:2] < REGISTER_WORDS ? register_names[address[11:2]] : $sformatf("%03h", address);
    endfunction

    // ------------------------------------------------------------------------
    // Register monitor
    // ------------------------------------------------------------------------
    // Every APB response of every run is judged against the table. A read of
    // a read-write register must give the value of the last write that ended
    // without error, or its reset value after a core reset. A write cut by
    // presetn may land whole or not at all, so the next read sets the value.
    // The master reports each access here, because an always block at pclk
    // sees the master's own edge updates in one simulator and not the other.
    logic [31:0] register_value [0:REGISTER_WORDS-1];
    bit          register_known [0:REGISTER_WORDS-1];
    realtime     setup_edge;
    realtime     core_release = 0.0;
    bit          reset_in_access;
    bit          access_open = 1'b0;
    bit          access_write;
    int          access_word;
    int          monitor_responses = 0;
    int          monitor_errors = 0;

    initial begin
        for (int r = 0; r < REGISTER_WORDS; r++) register_known[r] = 1'b0;
    end

    always @(negedge rst_n) begin
        for (int r = 0; r < REGISTER_WORDS; r++) begin
            register_value[r] = register_reset[r];
            register_known[r] = 1'b1;
        end
        reset_in_access = 1'b1;
    end

    always @(posedge rst_n) begin
        core_release = $realtime;
    end

    always @(negedge presetn) begin
        if (rst_n && access_open && access_write && access_word < REGISTER_WORDS) begin
            register_known[access_word] = 1'b0;
        end
        access_open = 1'b0;
    end

    // A run in which the monitor judged nothing fails
    function automatic void monitor_summary();
        if (monitor_responses == 0) begin
            fail("register monitor: no APB response judged");
        end
        $display("INFO register monitor: %0d APB responses judged, %0d errors", monitor_responses, monitor_errors);
    endfunction

    function automatic void monitor_fail(string message);
        monitor_errors++;
        fail({"register monitor: ", message});
    endfunction

    // At the setup edge of an access
    function automatic void monitor_setup(input bit write, input logic [11:0] address);
        setup_edge = $realtime;
        reset_in_access = !rst_n;
        access_open = 1'b1;
        access_write = write;
        access_word = int'(address[11:2]);
    endfunction

    // At the response, judged 0.05 ns later, so that a check of the bench on
    // the same response reports first
    task automatic monitor_response(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                    input logic [31:0] value, input logic error);
        access_open = 1'b0;
        if (!checks_on) begin
            return;
        end
        fork
            begin
                #0.05;
                monitor_judge(write, address, wdata, value, error);
            end
        join_none
    endtask

    function automatic void monitor_judge(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                          input logic [31:0] value, input logic error);
        int    word;
        string access;
        word = int'(address[11:2]);
        access = {write ? "write to " : "read of ", word_name(address)};
        monitor_responses++;
        if (word >= REGISTER_WORDS) begin
            if (error !== 1'b1 || value !== 32'd0) begin
                monitor_fail($sformatf("%s: pslverr %b prdata %08h, an unmapped address ends with 1 and 0",
                                       access, error, value));
            end
        end else if (error !== 1'b0) begin
            if (value !== 32'd0) begin
                monitor_fail($sformatf("%s ended with pslverr %b and prdata %08h", access, error, value));
            end
            if (!reset_in_access && rst_n && setup_edge - core_release > 4.0 * PCLK_PERIOD) begin
                monitor_fail($sformatf("%s ended with pslverr %b, set up %0.1f ns after the core reset ended",
                                       access, error, setup_edge - core_release));
            end
        end else if (reset_in_access || !rst_n) begin
            if (register_access[word] == READ_WRITE) begin
                register_known[word] = 1'b0;
            end
        end else if (write) begin
            if (register_access[word] == READ_WRITE) begin
                register_value[word] = wdata & register_bits[word];
                register_known[word] = 1'b1;
            end
        end else begin
            if ((value & ~register_bits[word]) !== 32'd0) begin
                monitor_fail($sformatf("%s gave %08h, unused bits set (bits %08h)", access, value, register_bits[word]));
            end
            if (register_access[word] == READ_ONLY && register_reset[word] != 32'd0 && value !== register_reset[word]) begin
                monitor_fail($sformatf("%s gave %08h, expected %08h", access, value, register_reset[word]));
            end
            if (register_access[word] == READ_WRITE) begin
                if (register_known[word] && value !== register_value[word]) begin
                    monitor_fail($sformatf("%s gave %08h, the last write and resets leave %08h", access, value,
                                           register_value[word]));
                end
                register_value[word] = value;
                register_known[word] = 1'b1;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    int  reset_count = 0;
    bit  ctrl_uncertain = 1'b0;
    real reset_release_time;

    function automatic string reset_name(input int kind);
        if (kind == RESET_CORE) return "core";
        if (kind == RESET_APB) return "APB";
        return "core and APB";
    endfunction

    task automatic reset_pulse(input int kind);
        if ((kind & RESET_CORE) != 0) begin
            rst_n = 1'b0;
            enable_off = !ctrl_uncertain;
        end
        if ((kind & RESET_APB) != 0) begin
            presetn = 1'b0;
        end
        if (kind == RESET_APB) begin
            #(APB_RESET_NS) presetn = 1'b1;
        end else if (kind == RESET_CORE) begin
            #(core_reset_ns) rst_n = 1'b1;
        end else begin
            #(APB_RESET_NS) presetn = 1'b1;
            #(core_reset_ns - APB_RESET_NS) rst_n = 1'b1;
        end
        reset_release_time = $realtime;
        reset_count++;
    endtask

    // Power-on reset; the reset under test is held at its minimum length
    task automatic power_up_body(input int short_kind);
        #0.5;
        rst_n = 1'b0;
        presetn = 1'b0;
        enable_off = 1'b1;
        fork
            // From a random start a synchronizer stage can already hold 0, so the
            // flops behind it see no reset edge until the first clock edge. The
            // checks therefore start one edge of each clock after power-on.
            begin
                @(posedge clk);
                @(posedge pclk);
                #0.1;
                checks_on = 1'b1;
            end
        join_none
        fork
            begin
                // Unless it is the reset under test, the core reset is pulsed twice, so
                // that every internal reset net sees a falling edge from a random start.
                if ((short_kind & RESET_CORE) != 0) begin
                    #(core_reset_ns);
                end else begin
                    repeat (20) @(posedge clk);
                    #(clk_period * 0.3);
                    rst_n = 1'b1;
                    repeat (8) @(posedge clk);
                    #(clk_period * 0.3);
                    rst_n = 1'b0;
                    repeat (20) @(posedge clk);
                    #(clk_period * 0.3);
                end
                rst_n = 1'b1;
            end
            begin
                if ((short_kind & RESET_APB) != 0) begin
                    #(APB_RESET_NS);
                end else begin
                    repeat (8) @(posedge pclk);
                    #(PCLK_PERIOD * 0.4);
                end
                presetn = 1'b1;
            end
        join
        repeat (4) @(posedge pclk);
    endtask

    // ------------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------------
    function automatic int count_loaded97(input int size);
        int count = 0;
        for (int i = 0; i < size; i++) begin
            if (ant_mem[i][96] === 1'b0) count++;
        end
        return count;
    endfunction

    task automatic load_case();
        string folder;
        int ant_lines, usr_lines, coef_lines, exp_lines, block_lines;
        int want_frames, want_sets;
        folder = {"tests/cases/", case_name, "/"};
        for (int i = 0; i < MAX_FRAMES * 128; i++) begin
            ant_mem[i] = {1'b1, 96'd0};
            exp_mem[i] = {1'b1, 24'd0};
        end
        for (int i = 0; i < MAX_FRAMES * 512; i++) usr_mem[i] = {1'b1, 48'd0};
        for (int i = 0; i < MAX_SETS * SET_WORDS; i++) coef_mem[i] = {1'b1, 64'd0};
        for (int i = 0; i < MAX_FRAMES; i++) blocks_mem[i] = {1'b1, 16'd0};
        for (int i = 0; i < MAX_CTRL; i++) ctrl_mem[i] = {1'b1, 16'd0};
        $readmemh({folder, "ant.hex"}, ant_mem);
        $readmemh({folder, "usr.hex"}, usr_mem);
        $readmemh({folder, "coef.hex"}, coef_mem);
        $readmemh({folder, "exp.hex"}, exp_mem);
        $readmemh({folder, "blocks.hex"}, blocks_mem);
        if (case_name == "antenna_off" || admission_case()) begin
            $readmemh({folder, "ctrl.hex"}, ctrl_mem);
        end
        ant_lines = count_loaded97(MAX_FRAMES * 128);
        usr_lines = 0;
        for (int i = 0; i < MAX_FRAMES * 512; i++) if (usr_mem[i][48] === 1'b0) usr_lines++;
        coef_lines = 0;
        for (int i = 0; i < MAX_SETS * SET_WORDS; i++) if (coef_mem[i][64] === 1'b0) coef_lines++;
        exp_lines = 0;
        for (int i = 0; i < MAX_FRAMES * 128; i++) if (exp_mem[i][24] === 1'b0) exp_lines++;
        block_lines = 0;
        for (int i = 0; i < MAX_FRAMES; i++) if (blocks_mem[i][16] === 1'b0) block_lines++;
        ctrl_writes = 0;
        for (int i = 0; i < MAX_CTRL; i++) if (ctrl_mem[i][16] === 1'b0) ctrl_writes++;

        want_frames = case_name == "user_off" ? 16 : case_name == "user_off_sweep" ? 18 : case_name == "user_off_split" ? 14 :
                      (case_name == "antenna" || case_name == "coef" || case_name == "antenna_off") ? 12 :
                      case_name == "restart" ? 21 : admission_case() ? 8 : 10;
        want_sets = case_name == "coef" ? 8 : case_name == "antenna_off" ? 6 : admission_case() ? 5 : 4;
        frames = want_frames;
        if ((case_name == "antenna_off" || admission_case()) && ctrl_writes == 0) begin
            fail($sformatf("case %s: ctrl.hex holds no write", folder));
            $display("BENCH FAIL");
            $fatal(1, "case data missing or incomplete");
        end
        if (ant_lines != frames * 128 || usr_lines != frames * 512 || exp_lines != frames * 128
            || block_lines != frames || coef_lines != want_sets * SET_WORDS) begin
            fail($sformatf("case %s: lines read ant %0d usr %0d coef %0d exp %0d blocks %0d, expected %0d %0d %0d %0d %0d",
                           folder, ant_lines, usr_lines, coef_lines, exp_lines, block_lines,
                           frames * 128, frames * 512, want_sets * SET_WORDS, frames * 128, frames));
            $display("BENCH FAIL");
            $fatal(1, "case data missing or incomplete");
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus of one pass
    // ------------------------------------------------------------------------
    function automatic void default_block(input int block, input logic [3:0] users);
        add_pairs(block, users, 0, 126, frame_time(block - 1, 1300));
        add_pairs(block, users, 127, 127, frame_time(block - 1, 1300));
    endfunction

    // A user that starts after the deadline of its block, so its copy goes stale
    function automatic void late_user_blocks(input int block, input int user);
        logic [3:0] others;
        others = 4'b1111 & ~(4'b0001 << user);
        add_pairs(block, others, 0, 127, frame_time(block - 1, 1300));
        add_pairs(block, 4'(1 << user), 0, 126, frame_time(block, 1300));
        add_pairs(block + 1, others, 0, 126, frame_time(block, 1300));
        add_pairs(block, 4'(1 << user), 127, 127, frame_time(block, 1300));
        add_pairs(block + 1, 4'(1 << user), 0, 126, frame_time(block, 1300));
        add_pairs(block + 1, 4'b1111, 127, 127, frame_time(block, 1300));
    endfunction

    function automatic void build_user_schedule();
        usr_count = 0;
        if (user_off_case()) begin
            user_off_schedule();
            return;
        end
        for (int b = 0; b < (case_name == "restart" ? SEGMENT_FRAMES : frames); b++) begin
            if (case_name == "latency" && b == 4) begin
                add_pairs(b, 4'b1111, 0, 126, frame_time(b - 1, 1300));
                add_pairs(b, 4'b1111, 127, 127, frame_time(b, 1096));
            end else if (case_name == "latency" && b == 5) begin
                add_pairs(b, 4'b1111, 0, 126, frame_time(b - 1, 1300));
                add_pairs(b, 4'b1111, 127, 127, frame_time(b, 1216));
            end else if ((case_name == "latency" || case_name == "users") && b == 6) begin
                late_user_blocks(6, 3);
                b++;
            end else if (case_name == "latency" && b == 8) begin
                default_block(b, 4'b0111);
            end else if (case_name == "users" && b == 3) begin
                default_block(b, 4'b1011);
            end else if (case_name == "users" && b == 4) begin
                for (int p = 0; p < 128; p++) begin
                    for (int u = 0; u < 4; u++) begin
                        add_word(b, u, p, frame_time(b - 1, 1300));
                        if (u == 1 && p == 17) begin
                            add_word_from(b, u, p, frame_time(b - 1, 1300), b - 1);
                        end
                    end
                end
            end else if (case_name == "users" && b == 5) begin
                // The superseded first copy of user 0 carries block 4's words
                for (int p = 0; p < 127; p++) begin
                    add_word_from(b, 0, p, frame_time(b - 1, 1300), b - 1);
                    add_pairs(b, 4'b1110, p, p, frame_time(b - 1, 1300));
                end
                add_word_from(b, 0, 127, frame_time(b - 1, 1300), b - 1);
                add_pairs(b, 4'b0001, 0, 127, frame_time(b - 1, 1300));
                add_pairs(b, 4'b1110, 127, 127, frame_time(b - 1, 1300));
            end else if (case_name == "admission_deadline" && b >= 2) begin
                default_block(b, 4'b0111);
            end else if (regs_waiting_block(b)) begin
                regs_wait_block(b);
            end else if (case_name == "users" && b == 8) begin
                for (int p = 0; p < 128; p++) begin
                    for (int u = 0; u < 4; u++) begin
                        if (!(u == 2 && p == 50)) begin
                            add_word(b, u, p, frame_time(b - 1, 1300));
                        end
                    end
                end
            end else begin
                default_block(b, 4'b1111);
            end
        end
    endfunction

    function automatic void build_coef_schedule();
        if (admission_case()) begin
            add_set(0, 0, 0, 99, frame_time(0, 1800), 0);
            return;
        end
        if (case_name == "antenna_off") begin
            add_set(2, 4, 0, 399, frame_time(7, 1300), 0);
            add_set(2, 4, 400, SET_WORDS - 1, frame_time(7, 1300), 1000);
            add_set(0, 5, 0, SET_WORDS - 1, frame_time(9, 1300), 0);
            return;
        end
        if (case_name != "coef") begin
            return;
        end
        add_set(1, 4, 0, SET_WORDS - 1, frame_time(3, 1300), 0);
        add_set(2, 5, 0, 399, frame_time(5, 1300), 0);
        add_set(2, 5, 400, SET_WORDS - 1, frame_time(5, 1300), 1000);
        add_set(3, 6, 0, SET_WORDS - 1, frame_time(7, 600), 0);
        add_set(0, 7, 0, 299, frame_time(8, 1300), 0);
        add_coef(0, 301, 7 * SET_WORDS + 301, frame_time(8, 1300), 0);
        add_set(0, 7, 0, SET_WORDS - 1, frame_time(9, 1300), 0);
    endfunction

    task automatic stop_pass();
        ant_run = 1'b0;
        usr_run = 1'b0;
        coef_run = 1'b0;
        out_check = 1'b0;
        traffic_on = 1'b0;
        ready_mode = READY_HIGH;
        out_stall = 1'b0;
    endtask

    // Load sets 0..3, enable, and start every stream from frame 0
    task automatic start_pass_body();
        longint deadline;
        stop_pass();
        wait_cycles(4);
        coef_count = 0;
        coef_position = 0;
        coef_last_accept = 0;
        add_initial_sets();
        coef_run = 1'b1;
        deadline = cycle + initial_coef_words + 2000;
        while (coef_position < initial_coef_words && cycle < deadline) begin
            @(posedge clk);
        end
        if (coef_position < initial_coef_words) begin
            fail($sformatf("initial coefficient sets: %0d of %0d words accepted", coef_position, initial_coef_words));
        end
        wait_cycles(8);

        if (case_name == "antenna_off") begin
            align_to_pclk();
        end
        apb_write(REG_CTRL, 32'd1);
        @(posedge clk);
        start_cycle = cycle + 40;

        for (int b = 0; b < MAX_FRAMES; b++) begin
            last_word_cycle[b] = -1;
            first_out_cycle[b] = -1;
        end
        if (out_mismatches != 0) begin
            report_mismatches();
        end
        for (int b = 0; b < MAX_FRAMES; b++) begin
            block_mismatches[b] = 0;
            block_unknown[b] = 0;
        end
        build_user_schedule();
        build_coef_schedule();
        usr_position = 0;
        out_count = 0;
        stall_start = 0;
        ant_index = 0;
        ant_end = frames * 128;
        ant_next = start_cycle;
        ant_run = 1'b1;
        usr_run = 1'b1;
        out_check = 1'b1;
        traffic_on = 1'b1;
        $display("INFO pass started at cycle %0d: %0d frames, %0d user words, %0d coefficient words",
                 start_cycle, frames, usr_count, coef_count);
    endtask

    // ------------------------------------------------------------------------
    // Block checks
    // ------------------------------------------------------------------------
    bit no_coef_events;

    task automatic check_block_status(input int block);
        logic [31:0] status;
        logic [31:0] exponent;
        logic [15:0] entry;
        logic [3:0]  parts;
        logic [3:0]  users;
        logic [3:0]  coef_before;
        entry = blocks_mem[block][15:0];
        parts = entry[11:8];
        users = entry[7:4];
        coef_before = ~coef_missing;
        apb_read(REG_STATUS, status);
        apb_read(REG_EXPONENT, exponent);
        if (case_name == "antenna_off") begin
            check_antenna_off_status(block, status, coef_before);
        end
        if (!entry[12]) begin
            if (status[3:0] !== parts || status[7:4] !== users) begin
                fail($sformatf("block %0d: STATUS %08h, expected partitions %h users %h (blocks.hex %04h)",
                               block, status, parts, users, entry));
            end
            if (status[16] !== (users != 4'hF)) begin
                fail($sformatf("block %0d: STATUS deadline bit %b, expected %b", block, status[16], users != 4'hF));
            end
            // After a core reset the sets are loaded again under traffic, and
            // coef_ok follows that load until its last word.
            if (no_coef_events && (status[11:8] !== parts || (status[15:12] !== 4'hF && coef_position >= coef_count))) begin
                fail($sformatf("block %0d: STATUS frame_ok %h coef_ok %h, expected %h and f",
                               block, status[11:8], status[15:12], parts));
            end
        end
        if (admission_case()) begin
            logic [31:0] exclude;
            int          count [0:3];
            for (int a = 0; a < 4; a++) count[a] = 0;
            for (int b = 0; b <= block; b++) begin
                for (int a = 0; a < 4; a++) if (!blocks_mem[b][8 + a]) count[a]++;
            end
            apb_read(REG_EXCLUDE, exclude);
            if (exclude !== {8'(count[3]), 8'(count[2]), 8'(count[1]), 8'(count[0])}) begin
                fail($sformatf("after block %0d: EXCLUDE_COUNT %08h, expected %02h%02h%02h%02h", block, exclude,
                               8'(count[3]), 8'(count[2]), 8'(count[1]), 8'(count[0])));
            end
        end
        for (int a = 0; a < 4; a++) begin
            if (exponent[4*a +: 4] > 4'd8) begin
                fail($sformatf("block %0d: EXPONENT %08h, partition %0d above 8", block, exponent, a));
            end
        end
        if (exponent[31:20] !== 12'd0 || (exponent[19:16] != 4'd0 && (exponent[19:16] < 4'd2 || exponent[19:16] > 4'd10))) begin
            fail($sformatf("block %0d: EXPONENT %08h out of range", block, exponent));
        end
    endtask

    task automatic report_mismatches();
        string line;
        line = "";
        for (int b = 0; b < frames; b++) begin
            if (block_mismatches[b] != 0) begin
                line = {line, $sformatf(" %0d:%0d", b, block_mismatches[b])};
                if (block_unknown[b] != 0) begin
                    line = {line, $sformatf("(%0d unknown)", block_unknown[b])};
                end
            end
        end
        $display("INFO samples differing by block (block:count):%s", line);
    endtask

    // Wait for every output sample of the pass, then a quiet spell
    task automatic finish_pass_body();
        longint deadline;
        deadline = frame_time(frames - 1, 5000);
        while (out_count < frames * 128 && cycle < deadline) begin
            @(posedge clk);
        end
        if (out_count < frames * 128) begin
            fail($sformatf("only %0d of %0d output samples arrived", out_count, frames * 128));
        end
        wait_cycles(300);
        $display("INFO pass ended at cycle %0d: %0d samples, %0d mismatches", cycle, out_count, out_mismatches);
        if (out_mismatches != 0) begin
            report_mismatches();
            fail($sformatf("%0d output samples differ from exp.hex", out_mismatches));
        end
    endtask

    // Latency of every block of the pass that has both ends
    task automatic collect_latency();
        string line;
        line = "";
        for (int b = 0; b < frames; b++) begin
            if (last_word_cycle[b] >= 0 && first_out_cycle[b] >= 0) begin
                line = {line, $sformatf(" %0d:%0d", b, first_out_cycle[b] - last_word_cycle[b])};
                if (first_out_stall[b] != last_word_stall[b]) begin
                    line = {line, "(held)"};
                    latency_skipped++;
                end else begin
                    latency_blocks++;
                    if (first_out_cycle[b] - last_word_cycle[b] > latency_max) begin
                        latency_max = int'(first_out_cycle[b] - last_word_cycle[b]);
                    end
                end
            end
        end
        $display("INFO latency by block (block:cycles from the last user word to the first sample):%s", line);
    endtask

    // Frame and phase of a cycle, for messages
    function automatic string frame_phase(input longint when);
        longint since;
        since = when - frame_time(0, 0) + FRAME_CYCLES;
        return $sformatf("frame %0d phase %0d", since / FRAME_CYCLES - 1, since % FRAME_CYCLES);
    endfunction

    task automatic report_coef_sets();
        int first;
        first = initial_coef_words;
        for (int position = first + 1; position <= coef_count; position++) begin
            if (position == coef_count || coef_addr_of[position] == 0 || coef_ant_of[position] != coef_ant_of[first]
                || coef_pause_of[position] != 0 || coef_addr_of[position] != coef_addr_of[position - 1] + 1) begin
                $display("INFO coefficient words %0d to %0d of antenna %0d accepted from %s to %s",
                         coef_addr_of[first], coef_addr_of[position - 1], coef_ant_of[first],
                         frame_phase(coef_accepted[first]), frame_phase(coef_accepted[position - 1]));
                first = position;
            end
        end
    endtask

    // Run the frames of a pass, reading STATUS once per block
    task automatic run_frames_body(input int last_frame);
        for (int f = 1; f <= last_frame; f++) begin
            if (cycle > frame_time(f, 480)) begin
                $display("INFO STATUS of block %0d not read, frame %0d phase 480 passed", f - 1, f);
                continue;
            end
            wait_until(frame_time(f, 300));
            check_block_status(f - 1);
            frame_hook(f);
        end
    endtask

    // Per-test actions at frame phase 300 (after the STATUS read)
    task automatic frame_hook(input int frame);
        if (test_name == "antenna_off") begin
            antenna_off_hook(frame);
        end
        if (admission_case()) begin
            admission_hook(frame);
        end
        if (test_name == "regs") begin
            regs_traffic_hook(frame);
        end
        if (test_name == "regs" && frame == 2) begin
            apb_write(REG_EXCLUDE, 32'hFFFF_FFFF);
            expect_register(REG_EXCLUDE, 32'hFFFF_FFFF, 32'd0, "EXCLUDE_COUNT after clear");
        end
        if (test_name == "regs" && frame == 5) begin
            apb_write(REG_BLOCKS, 32'd0);
            expect_register(REG_BLOCKS, 32'h0000_FFFF, 32'd0, "BLOCK_COUNT after clear");
        end
        if (test_name == "apb_reset" && frame == 2) begin
            wait_until(frame_time(2, 400));
            transfer_loop(RESET_APB, 1'b1, -2, 9);
        end
        if (test_name == "apb_reset" && frame == 3) begin
            wait_until(frame_time(3, 400));
            transfer_loop(RESET_APB, 1'b1, 10, -1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    // First block that the counters hold, after a core reset in the pass
    int counted_from = 0;

    task automatic check_counters_body(input int blocks_cleared, input bit exclude_cleared);
        int exclude [0:3];
        int usr_drop, usr_late, coef_drop, out_drop;
        logic [31:0] expected_exclude;
        for (int a = 0; a < 4; a++) exclude[a] = 0;
        for (int b = counted_from; b < frames; b++) begin
            if (!blocks_mem[b][12]) begin
                for (int a = 0; a < 4; a++) if (!blocks_mem[b][8 + a]) exclude[a]++;
            end
        end
        expected_exclude = exclude_cleared ? 32'd0 : {8'(exclude[3]), 8'(exclude[2]), 8'(exclude[1]), 8'(exclude[0])};
        usr_drop = case_name == "users" ? 78 : 0;
        usr_late = case_name == "users" ? 3 : case_name == "latency" ? 1 : 0;
        coef_drop = case_name == "coef" ? 2 : test_name == "regs" ? 1 : 0;
        out_drop = case_name == "backpressure" ? 1 : 0;
        expect_register(REG_BLOCKS, 32'h0000_FFFF, frames - counted_from - blocks_cleared, "BLOCK_COUNT");
        expect_register(REG_USR_DROP, 32'h0000_FFFF, usr_drop, "USR_DROP_COUNT");
        expect_register(REG_USR_LATE, 32'h0000_FFFF, usr_late, "USR_LATE_COUNT");
        expect_register(REG_COEF_DROP, 32'h0000_FFFF, coef_drop, "COEF_DROP_COUNT");
        expect_register(REG_EXCLUDE, 32'hFFFF_FFFF, expected_exclude, "EXCLUDE_COUNT");
        expect_register(REG_OUT_DROP, 32'hFFFF_FFFF, out_drop, "OUT_DROP_COUNT");
    endtask

    task automatic print_registers();
        logic [31:0] value [0:9];
        for (int r = 0; r < 10; r++) begin
            apb_read(12'(4 * r), value[r]);
        end
        $display("INFO registers: STATUS %08h EXPONENT %08h BLOCK %0d USR_DROP %0d USR_LATE %0d COEF_DROP %0d EXCLUDE %08h OUT_DROP %08h",
                 value[2], value[3], value[4][15:0], value[5][15:0], value[6][15:0], value[7][15:0], value[8], value[9]);
    endtask

    // ------------------------------------------------------------------------
    // Reset against APB transfers
    // ------------------------------------------------------------------------
    logic [31:0] ctrl_value;

    // Length of an undisturbed read, in core clock cycles
    task automatic measure_transfer(output int cycles);
        real started;
        logic [31:0] value;
        @(posedge pclk);
        started = $realtime;
        apb_read(REG_ID, value);
        if (value !== ID_VALUE) begin
            fail($sformatf("ID reads %08h", value));
        end
        cycles = int'(($realtime - started) / clk_period) + 1;
    endtask

    // One iteration: transfer A, the reset at a given core cycle of it, transfer B
    // in the first cycle after the reset ends, then transfers C that must succeed.
    task automatic reset_during_transfer(input int kind, input int offset, input bit write, input logic [31:0] wdata);
        logic [31:0] rdata;
        logic [31:0] ctrl_before;
        bit          error;
        int          status;
        real         a_done;
        bit          a_ok;
        bit          may_be_set;
        int          resets_before;

        ctrl_before = ctrl_value;
        resets_before = reset_count;
        if (write) begin
            ctrl_uncertain = 1'b1;
            enable_off = 1'b0;
        end
        // The transfer starts two pclk cycles (5.8 core cycles) from here. The reset
        // is placed 0.37 of a core cycle after a core clock edge, which at these
        // periods never meets an edge of either clock.
        @(posedge pclk);
        fork
            begin
                repeat (offset + 6) @(posedge clk);
                #(0.37 * clk_period);
                reset_pulse(kind);
            end
        join_none
        repeat (2) @(posedge pclk);

        // Transfer A
        if (write) begin
            apb_access(1'b1, REG_CTRL, wdata, rdata, error, status);
        end else begin
            apb_access(1'b0, REG_ID, 32'd0, rdata, error, status);
            if (status == APB_OK && !error && rdata !== ID_VALUE) begin
                fail($sformatf("reset at cycle %0d of a read: ID read %08h without pslverr", offset, rdata));
            end
        end
        a_done = apb_done_time;
        a_ok = status == APB_OK && !error;

        // Transfer B
        wait (reset_count == resets_before + 1);
        apb_access(1'b0, REG_ID, 32'd0, rdata, error, status);
        if (status != APB_OK) begin
            fail($sformatf("reset at cycle %0d: access after the reset ended did not complete", offset));
        end else if (!error && rdata !== ID_VALUE) begin
            fail($sformatf("reset at cycle %0d: first read after the reset gave %08h", offset, rdata));
        end else if (kind == RESET_APB && error) begin
            fail($sformatf("presetn at cycle %0d: first read after the reset ended with pslverr", offset));
        end

        // Transfers C
        repeat (4) @(posedge pclk);
        expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
        apb_read(REG_CTRL, rdata);
        if ((kind & RESET_CORE) != 0) begin
            may_be_set = write && a_ok && a_done > reset_release_time && wdata[0];
            if (rdata[0] !== 1'b0 && !(may_be_set && rdata[0] === 1'b1)) begin
                fail($sformatf("reset at cycle %0d: CTRL reads %08h after a core reset", offset, rdata));
            end
        end else begin
            if (write && a_ok && rdata[0] !== wdata[0]) begin
                fail($sformatf("presetn at cycle %0d: completed CTRL write of %0d lost, reads %08h", offset, wdata[0], rdata));
            end
            if (rdata[0] !== ctrl_before[0] && rdata[0] !== wdata[0]) begin
                fail($sformatf("presetn at cycle %0d: CTRL reads %08h, neither old nor new", offset, rdata));
            end
        end
        ctrl_value = rdata;
        ctrl_uncertain = 1'b0;
        enable_off = !rdata[0];
    endtask

    int transfer_cycles = 0;

    // Offsets first..last; a last below first means up to two cycles past the transfer
    task automatic transfer_loop(input int kind, input bit during_traffic, input int first, input int last);
        string where;
        if (transfer_cycles == 0) begin
            measure_transfer(transfer_cycles);
        end
        if (last < first) begin
            last = transfer_cycles + 2;
        end
        where = during_traffic ? "in mid-traffic" : "between passes";
        $display("INFO %s reset asserted at core cycles %0d to %0d of a %0d-cycle APB transfer, %s",
                 reset_name(kind), first, last, transfer_cycles, where);
        apb_read(REG_CTRL, ctrl_value);
        for (int offset = first; offset <= last; offset++) begin
            if (during_traffic) begin
                reset_during_transfer(kind, offset, offset % 2 == 0, 32'd1);
            end else if ((kind & RESET_CORE) != 0) begin
                apb_write(REG_CTRL, 32'd1);
                ctrl_value = 32'd1;
                reset_during_transfer(kind, offset, offset % 2 == 0, 32'd1);
            end else begin
                reset_during_transfer(kind, offset, 1'b1, {31'd0, ~ctrl_value[0]});
            end
        end
    endtask

    // Random traffic on every port, so each reset meets a random state
    task automatic noise(input bit on);
        ant_noise = on;
        usr_noise = on;
        coef_noise = on;
        out_noise = on;
        if (!on) begin
            wait_cycles(4);
        end
    endtask

    // Core reset (alone or with presetn) in the middle of frame 3, cutting a STATUS read.
    // The core reset alone falls in the MAC of block 3, so the MAC sequencer,
    // the spectrum banks and the lanes are busy when it is asserted.
    task automatic reset_in_traffic(input int kind);
        logic [31:0] rdata;
        bit          error;
        int          status;
        int          offset;
        int          phase;
        int          resets_before;
        phase = kind == RESET_CORE ? 1500 : 1000;
        wait_until(frame_time(3, phase));
        resets_before = reset_count;
        offset = $urandom_range(0, 12);
        $display("INFO %s reset at frame 3 phase %0d, %0d core cycles into a STATUS read",
                 reset_name(kind), phase + offset, offset);
        fork
            begin
                #((offset + 0.61) * clk_period) reset_pulse(kind);
            end
        join_none
        apb_access(1'b0, REG_STATUS, 32'd0, rdata, error, status);
        wait (reset_count == resets_before + 1);
        apb_access(1'b0, REG_ID, 32'd0, rdata, error, status);
        if (status != APB_OK || (!error && rdata !== ID_VALUE)) begin
            fail($sformatf("first read after the reset: status %0d pslverr %b data %08h", status, error, rdata));
        end
        stop_pass();
        collect_latency();
        $display("INFO first pass cut after %0d output samples, %0d mismatches", out_count, out_mismatches);
        repeat (4) @(posedge pclk);
        expect_register(REG_CTRL, 32'h1, 32'd0, "CTRL after core reset");
        expect_register(REG_BLOCKS, 32'hFFFF, 32'd0, "BLOCK_COUNT after core reset");
    endtask

    // ------------------------------------------------------------------------
    // Register test
    // ------------------------------------------------------------------------
    task automatic regs_before_traffic();
        logic [31:0] value;
        bit          error;
        int          status;
        logic [11:0] unmapped [0:5];
        logic [31:0] held [0:REGISTER_WORDS-1];
        logic [31:0] expected;
        logic [11:0] address;
        int          misses;

        register_table_checks();

        // Every word address at byte offsets 0 and 3: the registers at their
        // reset values, and pslverr with 0 from 030 on
        misses = 0;
        for (int word = 0; word < 1024; word++) begin
            for (int offset = 0; offset < 4; offset += 3) begin
                address = 12'(4 * word + offset);
                expected = word < REGISTER_WORDS ? register_reset[word] : 32'd0;
                apb_access(1'b0, address, 32'd0, value, error, status);
                if (status != APB_OK || error !== (word >= REGISTER_WORDS) || value !== expected) begin
                    misses++;
                    if (misses <= 8) begin
                        fail($sformatf("map read of %03h: status %0d pslverr %b data %08h, expected pslverr %b data %08h",
                                       address, status, error, value, word >= REGISTER_WORDS, expected));
                    end
                end
            end
        end
        if (misses != 0) begin
            fail($sformatf("map read: %0d of 2048 reads wrong", misses));
        end

        // USER_CTRL, mapped at 028 with user_off in bits 7:4
        apb_access(1'b0, REG_USER_CTRL, 32'd0, value, error, status);
        if (status != APB_OK || error !== 1'b0 || value !== 32'd0) begin
            fail($sformatf("USER_CTRL reset read: status %0d pslverr %b data %08h, expected 0 and 0", status, error, value));
        end
        apb_access(1'b1, REG_USER_CTRL, 32'hFFFF_FFFF, value, error, status);
        if (status != APB_OK || error !== 1'b0) begin
            fail($sformatf("USER_CTRL write: status %0d pslverr %b, expected pslverr 0", status, error));
        end
        apb_access(1'b0, REG_USER_CTRL | 12'h3, 32'd0, value, error, status);
        if (status != APB_OK || error !== 1'b0 || value !== 32'h0000_00F0) begin
            fail($sformatf("USER_CTRL read at 02B after a write of ffffffff: status %0d pslverr %b data %08h, expected 0 and 000000f0",
                           status, error, value));
        end
        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL with every USER_CTRL bit set");

        // CTRL[11:8] reads 0 and ignores writes
        apb_write(REG_CTRL, 32'h0000_0F00);
        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL written 00000f00");
        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'h0000_00F0, "USER_CTRL after a CTRL write");
        apb_write(REG_USER_CTRL, 32'h0000_0050);
        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'h0000_0050, "USER_CTRL written 00000050");
        apb_write(REG_USER_CTRL, 32'hFFFF_FF0F);
        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'd0, "USER_CTRL written ffffff0f");

        // Unmapped addresses
        unmapped[0] = 12'h030;
        unmapped[1] = 12'h03C;
        unmapped[2] = 12'h068;
        unmapped[3] = 12'h428;
        unmapped[4] = 12'h800;
        unmapped[5] = 12'hFFC;
        for (int i = 0; i < 6; i++) begin
            apb_access(1'b0, unmapped[i], 32'd0, value, error, status);
            if (status != APB_OK || error !== 1'b1 || value !== 32'd0) begin
                fail($sformatf("read of unmapped %03h: status %0d pslverr %b data %08h", unmapped[i], status, error, value));
            end
            apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, value, error, status);
            if (status != APB_OK || error !== 1'b1) begin
                fail($sformatf("write of unmapped %03h: status %0d pslverr %b", unmapped[i], status, error));
            end
        end
        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after unmapped writes");
        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'd0, "USER_CTRL after unmapped writes");

        // Coefficient events with the canceller disabled: a stray word, an address above 767, a restarted set
        coef_count = 0;
        coef_position = 0;
        coef_last_accept = 0;
        add_coef(1, 10, 10, 0, 0);
        add_coef(2, 800, 20, 0, 0);
        add_set(3, 3, 0, 4, 0, 0);
        add_coef(3, 0, 3 * SET_WORDS, 0, 0);
        coef_run = 1'b1;
        wait_cycles(100);
        if (coef_position != 8) begin
            fail($sformatf("register test: %0d of 8 coefficient words accepted", coef_position));
        end
        coef_run = 1'b0;
        expect_register(REG_COEF_DROP, 32'hFFFF, 32'd3, "COEF_DROP_COUNT after 3 coefficient events");
        expect_register(REG_STATUS, 32'hF000, 32'd0, "STATUS coef_ok with no complete set");

        // CTRL read and write
        apb_write(REG_CTRL, 32'd1);
        expect_register(REG_CTRL, 32'h1, 32'd1, "CTRL written 1");
        apb_write(REG_CTRL, 32'd0);
        expect_register(REG_CTRL, 32'h1, 32'd0, "CTRL written 0");

        // User words that start no block
        apb_write(REG_CTRL, 32'd1);
        usr_count = 0;
        add_word(0, 1, 5, 0);
        add_word(0, 2, 9, 0);
        add_word(0, 3, 100, 0);
        usr_position = 0;
        usr_run = 1'b1;
        wait_cycles(100);
        if (usr_position != 3) begin
            fail($sformatf("register test: %0d of 3 user words accepted", usr_position));
        end
        usr_run = 1'b0;
        apb_write(REG_CTRL, 32'd0);
        expect_register(REG_USR_DROP, 32'hFFFF, 32'd3, "USR_DROP_COUNT after 3 stray words");

        // Writes of ffffffff to every word address from 030, at byte offsets 0
        // to 3 in turn, with CTRL, USER_CTRL, SCRATCH and two counters not at 0
        apb_write(REG_CTRL, 32'h0000_0050);
        apb_write(REG_USER_CTRL, 32'h0000_00A0);
        apb_write(REG_SCRATCH, 32'hC3A5_5A3C);
        for (int r = 0; r < REGISTER_WORDS; r++) begin
            apb_read(12'(4 * r), held[r]);
        end
        misses = 0;
        for (int word = REGISTER_WORDS; word < 1024; word++) begin
            address = 12'(4 * word + word % 4);
            apb_access(1'b1, address, 32'hFFFF_FFFF, value, error, status);
            if (status != APB_OK || error !== 1'b1) begin
                misses++;
                if (misses <= 8) begin
                    fail($sformatf("map write of %03h: status %0d pslverr %b, expected pslverr 1", address, status, error));
                end
            end
        end
        for (int r = 0; r < REGISTER_WORDS; r++) begin
            expect_register(12'(4 * r), 32'hFFFF_FFFF, held[r], "register after the map writes");
        end
        if (held[1] !== 32'h0000_0050 || held[10] !== 32'h0000_00A0 || held[11] !== 32'hC3A5_5A3C || held[5] !== 32'd3
            || held[7] !== 32'd3) begin
            fail($sformatf("before the map writes: CTRL %08h USER_CTRL %08h SCRATCH %08h USR_DROP_COUNT %08h COEF_DROP_COUNT %08h",
                           held[1], held[10], held[11], held[5], held[7]));
        end
        scratch_keeps_others();
        $display("INFO map writes: %0d of %0d wrong, CTRL, USER_CTRL, SCRATCH and the counters kept", misses,
                 1024 - REGISTER_WORDS);
        apb_write(REG_CTRL, 32'd0);
        apb_write(REG_USER_CTRL, 32'd0);

        // Counters clear on write
        apb_write(REG_USR_DROP, 32'd0);
        apb_write(REG_COEF_DROP, 32'h1234_5678);
        expect_register(REG_USR_DROP, 32'hFFFF, 32'd0, "USR_DROP_COUNT after clear");
        expect_register(REG_COEF_DROP, 32'hFFFF, 32'd0, "COEF_DROP_COUNT after clear");
        $display("INFO register map, unmapped accesses, counter events and clears checked before traffic");
    endtask

    task automatic regs_after_traffic();
        logic [31:0] value;
        apb_read(REG_STATUS, value);
        if (value[16:0] !== 17'h0_FFFF) begin
            fail($sformatf("STATUS after the last block reads %08h, expected 0ffff in bits 16:0", value));
        end
        for (int r = 4; r < 10; r++) begin
            apb_write(12'(4 * r), 32'hFFFF_FFFF);
        end
        for (int r = 4; r < 10; r++) begin
            expect_register(12'(4 * r), 32'hFFFF_FFFF, 32'd0, "counter after clear");
        end
        apb_read(REG_EXPONENT, value);
        if (value[19:16] < 4'd2 || value[19:16] > 4'd10) begin
            fail($sformatf("EXPONENT after the last block reads %08h, IFFT exponent outside 2..10", value));
        end
        $display("INFO EXPONENT after the last block %08h", value);
        test_mode_reset();
    endtask

    // With test_mode high the core reset passes the synchronizers, so coef_ready
    // returns by the second edge after release instead of the fifth.
    task automatic test_mode_reset();
        int edges;
        wait_cycles(4);
        test_mode = 1'b1;
        wait_cycles(4);
        #(0.37 * clk_period);
        reset_pulse(RESET_CORE);
        edges = 0;
        while (coef_ready !== 1'b1 && edges < 20) begin
            @(posedge clk);
            edges++;
        end
        if (edges > 2) begin
            fail($sformatf("test_mode: coef_ready back %0d edges after the core reset, expected at most 2", edges));
        end
        wait_cycles(4);
        test_mode = 1'b0;
        wait_cycles(4);
        expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the test-mode reset");
        $display("INFO test_mode reset bypass: coef_ready back %0d edges after release", edges);
    endtask

    // ------------------------------------------------------------------------
    // Antenna disable
    // ------------------------------------------------------------------------
    // The first MAC that each CTRL write of ctrl.hex reaches. A write performed
    // at m - 3 or earlier reaches the MAC of its block, one at m - 2 or later
    // the next.
    function automatic void plan_antenna_off();
        int first;
        int place;
        for (int b = 0; b < MAX_FRAMES; b++) begin
            off_at_mac[b] = 4'h0;
            coef_missing_at_mac[b] = 4'hF;
            mac_predicted[b] = -1;
            off_nonzero[b] = 0;
        end
        for (int w = 0; w < ctrl_writes; w++) begin
            place = int'(ctrl_mem[w][7:4]);
            first = int'(ctrl_mem[w][15:8]) + ((place == PLACE_M2 || place == PLACE_M) ? 1 : 0);
            for (int b = first; b < MAX_FRAMES; b++) begin
                off_at_mac[b] = ctrl_mem[w][3:0];
            end
        end
    endfunction

    // Sets in progress, from the accepted words (in address order in this case)
    always @(posedge clk) begin : coef_tracker
        longint since;
        int     block;
        if (!rst_n) begin
            coef_missing = 4'hF;
        end else if (coef_valid && coef_ready) begin
            if (coef_addr == 10'd0) begin
                coef_missing[coef_ant] = 1'b1;
            end
            if (coef_addr == 10'(SET_WORDS - 1)) begin
                coef_missing[coef_ant] = 1'b0;
            end
        end
        if (traffic_on && case_name == "antenna_off" && cycle >= frame_time(0, 0)) begin
            since = cycle - frame_time(0, 0);
            block = int'(since / longint'(FRAME_CYCLES));
            if (since % longint'(FRAME_CYCLES) == 1064 && block < MAX_FRAMES) begin
                coef_missing_at_mac[block] = coef_missing;
            end
        end
    end

    function automatic logic [3:0] summed_by_rule(input int block);
        if (block == 0) begin
            return 4'h0;
        end
        return ~off_at_mac[block] & ~coef_missing_at_mac[block];
    endfunction

    task automatic check_antenna_off_status(input int block, input logic [31:0] status, input logic [3:0] coef_before);
        logic [3:0]  rule;
        logic [3:0]  coef_after;
        logic [31:0] exclude;
        logic [31:0] expected;
        int          count [0:3];
        rule = summed_by_rule(block);
        coef_after = ~coef_missing;
        if (blocks_mem[block][11:8] !== rule) begin
            fail($sformatf("block %0d: blocks.hex sums partitions %h, the include rule gives %h (antenna_off %h, sets missing %h)",
                           block, blocks_mem[block][11:8], rule, off_at_mac[block], coef_missing_at_mac[block]));
        end
        if (status[3:0] !== rule) begin
            fail($sformatf("block %0d: STATUS %08h sums partitions %h, the include rule gives %h (antenna_off %h, sets missing %h)",
                           block, status, status[3:0], rule, off_at_mac[block], coef_missing_at_mac[block]));
        end
        if (status[11:8] !== (block == 0 ? 4'h0 : 4'hF)) begin
            fail($sformatf("block %0d: STATUS %08h, frame_ok %h", block, status, status[11:8]));
        end
        if (status[15:12] !== coef_before && status[15:12] !== coef_after) begin
            fail($sformatf("block %0d: STATUS %08h, coef_ok %h while the sets of %h are complete",
                           block, status, status[15:12], coef_after));
        end

        for (int a = 0; a < 4; a++) count[a] = 0;
        for (int b = 0; b <= block; b++) begin
            rule = summed_by_rule(b);
            for (int a = 0; a < 4; a++) if (!rule[a]) count[a]++;
        end
        expected = {8'(count[3]), 8'(count[2]), 8'(count[1]), 8'(count[0])};
        apb_read(REG_EXCLUDE, exclude);
        if (exclude !== expected) begin
            fail($sformatf("after block %0d: EXCLUDE_COUNT %08h, expected %08h", block, exclude, expected));
        end
    endtask

    // Core clock edges as the bench drives them, to place an access cycle
    realtime clk_edge_time;
    realtime pclk_edge_time;

    always @(posedge clk) begin
        clk_edge_time = $realtime;
    end

    always @(posedge pclk) begin
        pclk_edge_time = $realtime;
    end

    // Core cycle at time t, which is not before the last clk edge
    function automatic longint cycle_at(input realtime t);
        return cycle + longint'($floor((t - clk_edge_time) / clk_period));
    endfunction

    function automatic bit pclk_edge_in(input longint target);
        realtime start;
        realtime edge_time;
        start = clk_edge_time + real'(target - cycle) * clk_period;
        edge_time = pclk_edge_time + PCLK_PERIOD * $ceil((start - pclk_edge_time) / PCLK_PERIOD);
        return edge_time < start + clk_period;
    endfunction

    // Stretch one pclk cycle so that a rising edge falls 0.3 of a clk period
    // into cycle target, clear of the synchronizer's setup window.
    task automatic slip_pclk_into(input longint target);
        realtime wanted;
        realtime next_edge;
        real     slip;
        @(posedge pclk);
        #0.1;
        wanted = clk_edge_time + real'(target - cycle) * clk_period + 0.3 * clk_period;
        next_edge = pclk_edge_time + PCLK_PERIOD;
        slip = wanted - next_edge - PCLK_PERIOD * $floor((wanted - next_edge) / PCLK_PERIOD);
        pclk_slip = slip;
        @(posedge pclk);
        #1;
    endtask

    // Start the stream at one phase of pclk against clk, so that the cycles
    // that the CTRL writes of the case can reach stay where they are when the
    // sequence before the pass changes. The clocks repeat every 625 clk cycles.
    task automatic align_to_pclk();
        for (int edges = 0; edges < 300; edges++) begin
            @(posedge pclk);
            if ($realtime - clk_edge_time < 0.05) begin
                #1;
                return;
            end
        end
        $display("INFO no pclk edge within 0.05 ns after a clk edge, stream not aligned to pclk");
    endtask

    task automatic ctrl_write_in_cycle(input logic [31:0] wdata, input longint target, input string what,
                                       output longint performed);
        write_in_cycle(REG_CTRL, wdata, target, what, performed);
    endtask

    // The core performs an access in the cycle that begins at the third clk
    // edge after the pclk edge that captures it, so that edge must fall in
    // cycle target - 3.
    task automatic write_in_cycle(input logic [11:0] address, input logic [31:0] wdata, input longint target,
                                  input string what, output longint performed);
        longint capture;
        if (!pclk_edge_in(target - 3)) begin
            slip_pclk_into(target - 3);
        end
        if (!pclk_edge_in(target - 3)) begin
            fail($sformatf("%s: no pclk edge falls in cycle %0d, so access cycle %0d cannot be reached in this frame",
                           what, target - 3, target));
        end
        forever begin
            @(posedge pclk);
            if (cycle_at($realtime + PCLK_PERIOD) + 3 >= target) begin
                break;
            end
        end
        #1;
        fork
            begin
                @(posedge pclk);
                capture = cycle;
            end
        join_none
        apb_write(address, wdata);
        performed = capture + 3;
        if (performed != target) begin
            fail($sformatf("%s: performed in cycle %0d, not in cycle %0d", what, performed, target));
        end
    endtask

    // MAC start of a block from the first sample of the last block before it
    // that summed a partition, which follows its own MAC start by 1,722 cycles.
    // Blocks with every antenna off are passed over, so that a fault in their
    // timing is reported once, by antenna_off_results.
    task automatic predict_mac(input int block, output longint mac);
        int reference;
        reference = block - 1;
        while (reference > 1 && off_at_mac[reference] == 4'hF) begin
            reference--;
        end
        while (first_out_cycle[reference] < 0 && cycle < frame_time(block, 980)) begin
            @(posedge clk);
        end
        if (first_out_cycle[reference] < 0) begin
            fail($sformatf("block %0d: no first sample by %s, MAC of block %0d not predicted",
                           reference, frame_phase(cycle), block));
            mac = frame_time(block, 1064);
        end else begin
            mac = first_out_cycle[reference] - MAC_TO_OUTPUT + longint'(FRAME_CYCLES) * (longint'(block) - longint'(reference));
        end
    endtask

    task automatic antenna_off_hook(input int frame);
        logic [31:0] wdata;
        longint      mac;
        longint      target;
        longint      performed;
        int          place;
        int          cycles_ahead;
        string       what;
        for (int w = 0; w < ctrl_writes; w++) begin
            if (int'(ctrl_mem[w][15:8]) != frame) begin
                continue;
            end
            place = int'(ctrl_mem[w][7:4]);
            wdata = {24'd0, ctrl_mem[w][3:0], 4'b0001};
            if (place == PLACE_AHEAD) begin
                apb_write(REG_CTRL, wdata);
                $display("INFO CTRL %02h written at %s, ahead of the MAC of block %0d", wdata[7:0], frame_phase(cycle), frame);
            end else begin
                cycles_ahead = place == PLACE_M3 ? 3 : place == PLACE_M2 ? 2 : 0;
                predict_mac(frame, mac);
                mac_predicted[frame] = mac;
                target = mac - longint'(cycles_ahead);
                what = $sformatf("CTRL write %02h in cycle m - %0d of block %0d", wdata[7:0], cycles_ahead, frame);
                wait_until(target - 30);
                ctrl_write_in_cycle(wdata, target, what, performed);
                $display("INFO CTRL %02h performed in cycle %0d, m - %0d for the MAC of block %0d predicted at cycle %0d (%s)",
                         wdata[7:0], performed, cycles_ahead, frame, mac, frame_phase(mac));
            end
            expect_register(REG_CTRL, 32'hFFFF_FFFF, wdata, "CTRL read after the write");
        end
    endtask

    // Block timing and zero blocks after the pass. The antenna stream is
    // steady, so MAC b starts 1,920 (b - 1) cycles after MAC 1, and every
    // block, one with every antenna off included, is offered 1,722 cycles
    // after its MAC start.
    task automatic antenna_off_results();
        longint mac;
        longint mac_one;
        int     latency;
        int     latency_one;
        string  line;
        mac_one = first_out_cycle[1] - MAC_TO_OUTPUT;
        latency_one = int'(first_out_cycle[1] - last_word_cycle[1]);
        line = "";
        for (int b = 1; b < frames; b++) begin
            mac = mac_one + longint'(FRAME_CYCLES) * (longint'(b) - 1);
            latency = int'(first_out_cycle[b] - last_word_cycle[b]);
            if (mac_predicted[b] >= 0 && mac_predicted[b] != mac) begin
                fail($sformatf("block %0d: the CTRL write was placed against a MAC start at cycle %0d, the stream puts it at %0d",
                               b, mac_predicted[b], mac));
            end
            if (off_at_mac[b] != 4'hF) begin
                if (first_out_cycle[b] != mac + MAC_TO_OUTPUT) begin
                    fail($sformatf("block %0d: first sample at cycle %0d, m + %0d for its MAC start at m = %0d, expected m + %0d",
                                   b, first_out_cycle[b], first_out_cycle[b] - mac, mac, MAC_TO_OUTPUT));
                end
                continue;
            end
            line = {line, $sformatf(" %0d", b)};
            if (first_out_cycle[b] != mac + MAC_TO_OUTPUT || latency != latency_one) begin
                fail($sformatf("block %0d with every antenna off: first sample at cycle %0d, m + %0d for its MAC start at m = %0d, latency %0d cycles; a block that sums partitions has m + %0d and %0d cycles",
                               b, first_out_cycle[b], first_out_cycle[b] - mac, mac, latency, MAC_TO_OUTPUT, latency_one));
            end
            if (off_nonzero[b] != 0) begin
                fail($sformatf("block %0d with every antenna off: %0d samples not zero", b, off_nonzero[b]));
            end
            if (blocks_mem[b][12]) begin
                fail($sformatf("block %0d with every antenna off is a dropped block in blocks.hex", b));
            end
        end
        if (line == "") begin
            fail("no block with every antenna off");
        end
        $display("INFO blocks with every antenna off:%s; first samples of blocks 1 to %0d expected at m + %0d, %0d cycles apart",
                 line, frames - 1, MAC_TO_OUTPUT, FRAME_CYCLES);
    endtask

    // CTRL read and write in the first pclk cycle after a reset ends. Within
    // three pclk cycles of the core reset an access may end at once with
    // pslverr and no effect; after presetn it is performed.
    task automatic ctrl_after_reset(input int kind, input bit write_first);
        logic [31:0] base;
        logic [31:0] wdata;
        logic [31:0] rdata;
        bit          error;
        int          status;
        bit          landed;
        bit          early;
        bit          write;
        string       access;
        string       what;
        string       outcome;
        base = kind == RESET_APB ? 32'h0000_0030 : 32'd0;
        wdata = write_first ? 32'h0000_00A0 : 32'h0000_0050;
        access = "read";
        if (write_first) begin
            access = "write";
        end
        what = $sformatf("CTRL %s in the first pclk cycle after the %s reset", access, reset_name(kind));
        apb_write(REG_CTRL, 32'h0000_0030);
        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0030, "CTRL before the reset");
        landed = 1'b0;
        @(posedge clk);
        #(0.37 * clk_period);
        reset_pulse(kind);
        outcome = "";
        for (int step = 0; step < 2; step++) begin
            early = kind == RESET_CORE && $realtime - reset_release_time < 3.0 * PCLK_PERIOD;
            write = (step == 0) == write_first;
            access = "read";
            if (write) begin
                access = "write";
                apb_access(1'b1, REG_CTRL, wdata, rdata, error, status);
                landed = status == APB_OK && !error;
            end else begin
                apb_access(1'b0, REG_CTRL, 32'd0, rdata, error, status);
                if (status == APB_OK && !error && rdata !== (landed ? wdata : base)) begin
                    fail($sformatf("%s: CTRL reads %08h, expected %08h", what, rdata, landed ? wdata : base));
                end
                if (status == APB_OK && error && rdata !== 32'd0) begin
                    fail($sformatf("%s: read ended with pslverr and prdata %08h", what, rdata));
                end
            end
            if (status != APB_OK) begin
                fail($sformatf("%s: the %s did not complete (status %0d)", what, access, status));
            end else if (error && !early) begin
                fail($sformatf("%s: the %s ended with pslverr %0.1f ns after the reset ended", what, access,
                               $realtime - reset_release_time));
            end
            outcome = {outcome, $sformatf(" %s %0s", access, error ? "refused" : "performed")};
        end
        repeat (4) @(posedge pclk);
        expect_register(REG_CTRL, 32'hFFFF_FFFF, landed ? wdata : base, what);
        $display("INFO %s:%s", what, outcome);
    endtask

    task automatic antenna_off_run();
        power_up(0);
        ctrl_after_reset(RESET_CORE, 1'b1);
        ctrl_after_reset(RESET_CORE, 1'b0);
        ctrl_after_reset(RESET_APB, 1'b1);
        ctrl_after_reset(RESET_APB, 1'b0);
        start_pass();
        run_frames(frames);
        finish_pass();
        collect_latency();
        report_coef_sets();
        antenna_off_results();
        check_counters(0, 1'b0);
        admission_pass("admission");
        admission_pass("admission_deadline");
    endtask

    // ------------------------------------------------------------------------
    // User disable
    // ------------------------------------------------------------------------
    // The user_off cases give each spectrum word with the cycle from which it
    // is offered and the cycle in which the port takes it, the CTRL and
    // USER_CTRL writes, STATUS reads and APB resets with their cycles, the phase of every MAC start and the
    // counts of dropped words and discarded blocks, all from the model. Their
    // cycles count at the partition pins from the strobe of frame 0, with
    // UO_BIAS added.
    localparam int UO_BIAS         = 4096;
    localparam int UO_MAX_ACCESS   = 64;
    localparam int UO_LOOSE        = 0;
    localparam int UO_EXACT        = 1;
    localparam int UO_STATUS       = 2;
    localparam int UO_NEXT         = 3;
    localparam int UO_APB_RESET    = 4;
    localparam int UO_STATUS_PHASE = 1320;
    localparam int UO_LOOSE_SPAN   = 40;
    localparam int UO_NEXT_SPAN    = 3;

    logic [64:0] uo_words_mem   [0:MAX_USR_WORDS-1];
    logic [76:0] uo_access_mem  [0:UO_MAX_ACCESS-1];
    logic [31:0] uo_user_ctrl;
    logic [31:0] uo_ctrl;
    logic [16:0] uo_macs_mem    [0:MAX_FRAMES-1];
    logic [16:0] uo_counts_mem  [0:1];
    int          uo_words;
    int          uo_accesses;
    bit          uo_accept_open [0:MAX_USR_WORDS-1];
    longint      uo_accept_at   [0:MAX_USR_WORDS-1];

    function automatic bit user_off_case();
        return case_name == "user_off" || case_name == "user_off_sweep" || case_name == "user_off_split" || buffer_case();
    endfunction

    function automatic longint pins(input int frame, input int phase);
        return frame_time(frame, phase) + 1 + INPUT_DEPTH;
    endfunction

    function automatic longint from_model(input logic [19:0] biased);
        return pins(0, 0) + longint'(biased) - UO_BIAS;
    endfunction

    function automatic string pins_phase(input longint when);
        longint since;
        since = when - pins(0, 0) + 2 * longint'(FRAME_CYCLES);
        return $sformatf("frame %0d phase %0d", since / FRAME_CYCLES - 2, since % FRAME_CYCLES);
    endfunction

    task automatic load_user_off();
        string folder;
        int    macs;
        int    counts;
        folder = {"tests/cases/", case_name, "/"};
        for (int i = 0; i < MAX_USR_WORDS; i++) uo_words_mem[i] = {1'b1, 64'd0};
        for (int i = 0; i < UO_MAX_ACCESS; i++) uo_access_mem[i] = {1'b1, 76'd0};
        for (int i = 0; i < MAX_FRAMES; i++) uo_macs_mem[i] = {1'b1, 16'd0};
        for (int i = 0; i < 2; i++) uo_counts_mem[i] = {1'b1, 16'd0};
        $readmemh({folder, "words.hex"}, uo_words_mem);
        $readmemh({folder, "access.hex"}, uo_access_mem);
        $readmemh({folder, "macs.hex"}, uo_macs_mem);
        $readmemh({folder, "counts.hex"}, uo_counts_mem);
        uo_words = 0;
        for (int i = 0; i < MAX_USR_WORDS; i++) if (uo_words_mem[i][64] === 1'b0) uo_words++;
        uo_accesses = 0;
        for (int i = 0; i < UO_MAX_ACCESS; i++) if (uo_access_mem[i][76] === 1'b0) uo_accesses++;
        macs = 0;
        for (int i = 0; i < MAX_FRAMES; i++) if (uo_macs_mem[i][16] === 1'b0) macs++;
        counts = 0;
        for (int i = 0; i < 2; i++) if (uo_counts_mem[i][16] === 1'b0) counts++;
        if (uo_words == 0 || uo_accesses == 0 || macs != frames || counts != 2) begin
            fail($sformatf("case %s: lines read words %0d access %0d macs %0d counts %0d, expected words, accesses, %0d and 2",
                           folder, uo_words, uo_accesses, macs, counts, frames));
            $display("BENCH FAIL");
            $fatal(1, "case data missing or incomplete");
        end
    endtask

    // The words in the order of the case, each offered from its cycle
    function automatic void user_off_schedule();
        logic [63:0] line;
        for (int i = 0; i < uo_words; i++) begin
            line = uo_words_mem[i][63:0];
            add_word(int'(line[63:59]), int'(line[58:57]), int'(line[56:50]), from_model(line[39:20]) - 1);
            usr_line_of[i]    = (int'(line[49:45]) * 4 + int'(line[58:57])) * 128 + int'(line[56:50]);
            usr_pace_of[i]    = int'(line[44:43]);
            usr_unheld_of[i]  = line[42] | line[40];
            usr_offer_of[i]   = -1;
            usr_accept_of[i]  = -1;
            uo_accept_open[i] = line[41];
            uo_accept_at[i]   = from_model(line[19:0]);
        end
    endfunction

    // The core performs a read in the cycle that begins at the third clk
    // edge after the pclk edge that captures it, as for a write.
    task automatic status_read_in_cycle(input longint target, input logic [31:0] expected, input string what);
        longint      capture;
        logic [31:0] value;
        if (!pclk_edge_in(target - 3)) begin
            slip_pclk_into(target - 3);
        end
        if (!pclk_edge_in(target - 3)) begin
            fail($sformatf("%s: no pclk edge falls in cycle %0d", what, target - 3));
        end
        forever begin
            @(posedge pclk);
            if (cycle_at($realtime + PCLK_PERIOD) + 3 >= target) begin
                break;
            end
        end
        #1;
        fork
            begin
                @(posedge pclk);
                capture = cycle;
            end
        join_none
        apb_read(REG_STATUS, value);
        if (capture + 3 != target) begin
            fail($sformatf("%s: performed in cycle %0d, not in cycle %0d", what, capture + 3, target));
        end
        if (value !== expected) begin
            fail($sformatf("%s: STATUS reads %08h, expected %08h", what, value, expected));
        end
        $display("INFO %s: STATUS %08h", what, value);
    endtask

    function automatic logic [31:0] read_back(input logic [11:0] address, input logic [31:0] wdata);
        return wdata & register_bits[address[11:2]];
    endfunction

    // A write started in its cycle must still be performed within the span
    // that the model allows for it, or the case's outcome no longer holds.
    task automatic loose_write(input logic [11:0] address, input logic [31:0] wdata, input longint target,
                               input string what);
        longint capture;
        wait_until(target);
        #1;
        fork
            begin
                @(posedge pclk);
                capture = cycle;
            end
        join_none
        apb_write(address, wdata);
        if (capture + 4 > target + UO_LOOSE_SPAN) begin
            fail($sformatf("%s: captured in cycle %0d, so not performed within %0d cycles of cycle %0d", what, capture,
                           UO_LOOSE_SPAN, target));
        end
    endtask

    function automatic string register_name(input logic [11:0] address);
        return address == REG_CTRL ? "CTRL" : address == REG_USER_CTRL ? "USER_CTRL" : "STATUS";
    endfunction

    // The write that follows starts as this one ends, in the same pclk cycle,
    // so both are read back only after the second.
    task automatic user_off_write_next(input int index, input longint first);
        logic [75:0] line;
        logic [11:0] address;
        longint      target;
        longint      capture;
        string       what;
        line = uo_access_mem[index][75:0];
        address = line[75:64];
        target = from_model(line[51:32]);
        what = $sformatf("%s write %03h started as the write before ended", register_name(address), line[31:0]);
        if (int'(line[55:52]) != UO_NEXT || (address != REG_CTRL && address != REG_USER_CTRL)) begin
            fail($sformatf("access %0d of the case: kind %0d at register %03h", index, line[55:52], address));
            return;
        end
        fork
            begin
                @(posedge pclk);
                capture = cycle;
            end
        join_none
        apb_write(address, line[31:0]);
        if (capture + 3 < target || capture + 4 > target + UO_NEXT_SPAN) begin
            fail($sformatf("%s: captured in cycle %0d, so not performed in cycles %0d to %0d", what, capture, target,
                           target + UO_NEXT_SPAN));
        end
        $display("INFO %s, performed in cycle %0d, %0d cycles after it", what, capture + 3, capture + 3 - first);
    endtask

    task automatic user_off_access(input int index, output int used);
        logic [75:0] line;
        logic [11:0] address;
        logic [11:0] second;
        longint      target;
        longint      performed;
        int          block;
        int          kind;
        string       what;
        line = uo_access_mem[index][75:0];
        address = line[75:64];
        block = int'(line[63:56]);
        kind = int'(line[55:52]);
        target = from_model(line[51:32]);
        used = 1;
        what = $sformatf("%s %s in phase %0d of frame %0d", register_name(address),
                         kind == UO_STATUS ? "read" : $sformatf("write %03h", line[31:0]), target - pins(block, 0), block);
        if (kind == UO_APB_RESET) begin
            wait_until(target);
            reset_pulse(RESET_APB);
            repeat (4) @(posedge pclk);
            expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, uo_user_ctrl, "USER_CTRL after an APB reset in traffic");
            expect_register(REG_CTRL, 32'hFFFF_FFFF, uo_ctrl, "CTRL after an APB reset in traffic");
            $display("INFO APB reset in phase %0d of frame %0d, USER_CTRL %03h and CTRL %03h kept", target - pins(block, 0),
                     block, uo_user_ctrl, uo_ctrl);
            return;
        end
        if (kind == UO_STATUS ? address != REG_STATUS : kind > UO_EXACT || address != REG_CTRL && address != REG_USER_CTRL) begin
            fail($sformatf("access %0d of the case: kind %0d at register %03h", index, kind, address));
            return;
        end
        if (kind == UO_LOOSE) begin
            loose_write(address, line[31:0], target, what);
            $display("INFO %s, started in its cycle", what);
        end else if (kind == UO_EXACT) begin
            wait_until(target - 30);
            write_in_cycle(address, line[31:0], target, what, performed);
            $display("INFO %s, performed in cycle %0d", what, performed);
        end else begin
            wait_until(target - 30);
            status_read_in_cycle(target, line[31:0], what);
            return;
        end
        if (address == REG_CTRL) begin
            uo_ctrl = read_back(address, line[31:0]);
        end else begin
            uo_user_ctrl = read_back(address, line[31:0]);
        end
        second = 12'd0;
        if (index + 1 < uo_accesses && int'(uo_access_mem[index + 1][55:52]) == UO_NEXT) begin
            second = uo_access_mem[index + 1][75:64];
            user_off_write_next(index + 1, kind == UO_EXACT ? performed : target);
            if (second == REG_CTRL) begin
                uo_ctrl = read_back(second, uo_access_mem[index + 1][31:0]);
            end else begin
                uo_user_ctrl = read_back(second, uo_access_mem[index + 1][31:0]);
            end
            used = 2;
        end
        // A lone USER_CTRL write is read back alone, to leave room for an exact
        // write 50 cycles later.
        if (address == REG_CTRL || used == 2) begin
            expect_register(REG_CTRL, 32'hFFFF_FFFF, uo_ctrl, "CTRL read after the write");
        end
        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, uo_user_ctrl, "USER_CTRL read after the write");
    endtask

    // STATUS of a block after its MAC: partitions and users from blocks.hex,
    // the deadline bit from macs.hex
    task automatic user_off_status(input int block);
        logic [31:0] status;
        logic [31:0] expected;
        logic [15:0] entry;
        entry = blocks_mem[block][15:0];
        expected = {15'd0, uo_macs_mem[block][14], 4'hF, block == 0 ? 4'h0 : 4'hF, entry[7:4], entry[11:8]};
        apb_read(REG_STATUS, status);
        if (status !== expected) begin
            fail($sformatf("block %0d: STATUS %08h, expected %08h (blocks.hex %04h, macs.hex %04h)", block, status,
                           expected, entry, uo_macs_mem[block][15:0]));
        end
    endtask

    task automatic user_off_frames();
        int next;
        int used;
        next = 0;
        for (int f = 0; f < frames; f++) begin
            while (next < uo_accesses && from_model(uo_access_mem[next][51:32]) < pins(f, UO_STATUS_PHASE)) begin
                user_off_access(next, used);
                next += used;
            end
            wait_until(pins(f, UO_STATUS_PHASE));
            user_off_status(f);
        end
        if (next != uo_accesses) begin
            fail($sformatf("%0d of %0d accesses of the case made", next, uo_accesses));
        end
    endtask

    // MAC starts from the first samples, every word's acceptance cycle and
    // the counters. A MAC start that the model leaves open must follow the
    // last word that it takes and come by the deadline.
    task automatic user_off_results();
        longint mac;
        longint expected;
        longint last_word;
        int     late_words;
        int     lost_words;
        int     open_words;
        int     exclude [0:3];
        string  line;
        string  pass;
        logic [3:0] taken;
        line = "";
        for (int b = 0; b < frames; b++) begin
            if (first_out_cycle[b] < 0) begin
                fail($sformatf("block %0d: no first sample, MAC start not measured", b));
                continue;
            end
            mac = first_out_cycle[b] - MAC_TO_OUTPUT;
            if (!uo_macs_mem[b][15]) begin
                expected = pins(b, int'(uo_macs_mem[b][10:0]));
                if (mac != expected) begin
                    fail($sformatf("block %0d: MAC start at phase %0d from its first sample, the model gives phase %0d",
                                   b, mac - pins(b, 0), expected - pins(b, 0)));
                end
                line = {line, $sformatf(" %0d:%0d", b, mac - pins(b, 0))};
            end else begin
                last_word = -1;
                taken = users_taken(b);
                for (int i = 0; i < usr_count; i++) begin
                    if (usr_block_of[i] == b && taken[usr_user_of[i]] && usr_accept_of[i] > last_word) begin
                        last_word = usr_accept_of[i];
                    end
                end
                if (mac <= last_word || mac > pins(b, 1260)) begin
                    fail($sformatf("block %0d: MAC start at phase %0d, expected after its last word (phase %0d) and by phase 1260",
                                   b, mac - pins(b, 0), last_word - pins(b, 0)));
                end
                line = {line, $sformatf(" %0d:%0d(last word %0d)", b, mac - pins(b, 0), last_word - pins(b, 0))};
            end
        end
        $display("INFO MAC start phases by block (block:phase):%s", line);

        late_words = 0;
        lost_words = 0;
        open_words = 0;
        for (int i = 0; i < usr_count; i++) begin
            if (usr_accept_of[i] < 0) begin
                lost_words++;
                if (lost_words <= 8) begin
                    fail($sformatf("word %0d (block %0d user %0d pair %0d) never taken", i, usr_block_of[i], usr_user_of[i],
                                   usr_pair_of[i]));
                end
            end else if (uo_accept_open[i]) begin
                open_words++;
            end else if (usr_accept_of[i] != uo_accept_at[i]) begin
                late_words++;
                if (late_words <= 8) begin
                    fail($sformatf("word %0d (block %0d user %0d pair %0d) offered in %s, taken in %s, the model takes it in %s",
                                   i, usr_block_of[i], usr_user_of[i], usr_pair_of[i], pins_phase(usr_offer_of[i]),
                                   pins_phase(usr_accept_of[i]), pins_phase(uo_accept_at[i])));
                end
            end
        end
        if (late_words != 0 || lost_words != 0) begin
            fail($sformatf("of %0d words, %0d not taken in the model's cycle and %0d never taken", usr_count, late_words,
                           lost_words));
        end
        $display("INFO %0d words taken in the model's cycle, %0d left open by it", usr_count - late_words - lost_words - open_words,
                 open_words);

        for (int a = 0; a < 4; a++) exclude[a] = 0;
        for (int b = 0; b < frames; b++) begin
            for (int a = 0; a < 4; a++) if (!blocks_mem[b][8 + a]) exclude[a]++;
        end
        pass = {" after the ", case_name, " pass"};
        expect_register(REG_BLOCKS, 32'h0000_FFFF, frames, {"BLOCK_COUNT", pass});
        expect_register(REG_USR_DROP, 32'h0000_FFFF, {16'd0, uo_counts_mem[0][15:0]}, {"USR_DROP_COUNT", pass});
        expect_register(REG_USR_LATE, 32'h0000_FFFF, {16'd0, uo_counts_mem[1][15:0]}, {"USR_LATE_COUNT", pass});
        expect_register(REG_COEF_DROP, 32'h0000_FFFF, 32'd0, {"COEF_DROP_COUNT", pass});
        expect_register(REG_EXCLUDE, 32'hFFFF_FFFF, {8'(exclude[3]), 8'(exclude[2]), 8'(exclude[1]), 8'(exclude[0])},
                        {"EXCLUDE_COUNT", pass});
        expect_register(REG_OUT_DROP, 32'hFFFF_FFFF, 32'd0, {"OUT_DROP_COUNT", pass});
    endtask

    // USER_CTRL read and write in the first pclk cycle after a reset ends,
    // with user_off bits set before it. CTRL keeps 0 throughout.
    task automatic user_off_after_reset(input int kind, input bit write_first);
        logic [31:0] base;
        logic [31:0] wdata;
        logic [31:0] rdata;
        bit          error;
        int          status;
        bit          landed;
        bit          early;
        bit          write;
        string       what;
        string       outcome;
        base = kind == RESET_APB ? 32'h0000_0030 : 32'd0;
        wdata = write_first ? 32'h0000_00A0 : 32'h0000_0050;
        what = $sformatf("USER_CTRL %s in the first pclk cycle after the %s reset, user_off 3 before it",
                         write_first ? "write of 0a0" : "read", reset_name(kind));
        apb_write(REG_USER_CTRL, 32'h0000_0030);
        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'h0000_0030, "USER_CTRL before the reset");
        landed = 1'b0;
        @(posedge clk);
        #(0.37 * clk_period);
        reset_pulse(kind);
        outcome = "";
        for (int step = 0; step < 2; step++) begin
            early = kind == RESET_CORE && $realtime - reset_release_time < 3.0 * PCLK_PERIOD;
            write = (step == 0) == write_first;
            if (write) begin
                apb_access(1'b1, REG_USER_CTRL, wdata, rdata, error, status);
                landed = status == APB_OK && !error;
            end else begin
                apb_access(1'b0, REG_USER_CTRL, 32'd0, rdata, error, status);
                if (status == APB_OK && !error && rdata !== (landed ? wdata : base)) begin
                    fail($sformatf("%s: USER_CTRL reads %08h, expected %08h", what, rdata, landed ? wdata : base));
                end
                if (status == APB_OK && error && rdata !== 32'd0) begin
                    fail($sformatf("%s: read ended with pslverr and prdata %08h", what, rdata));
                end
            end
            if (status != APB_OK) begin
                fail($sformatf("%s: the access did not complete (status %0d)", what, status));
            end else if (error && !early) begin
                fail($sformatf("%s: pslverr %0.1f ns after the reset ended", what, $realtime - reset_release_time));
            end
            outcome = {outcome, $sformatf(" %s %0s", write ? "write" : "read", error ? "refused" : "performed")};
        end
        repeat (4) @(posedge pclk);
        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, landed ? wdata : base, what);
        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, {what, ", CTRL"});
        $display("INFO %s:%s", what, outcome);
    endtask

    // Release probe: a read of the probed register between two CTRL reads,
    // made during a core reset and from each of the first three pclk cycles
    // after it. An error there must come with an error or a changed value on
    // a CTRL read, or software would take this release for an earlier one.
    task automatic release_probe(input logic [11:0] probed);
        logic [11:0] address [0:2];
        logic [31:0] rdata   [0:2];
        bit          error   [0:2];
        int          status;
        int          resets_before;
        string       outcome;
        address = '{REG_CTRL, probed, REG_CTRL};
        for (int start = 0; start <= 3; start++) begin
            apb_write(probed, 32'hFFFF_FFFF);
            apb_write(REG_CTRL, 32'h0000_0010);
            expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0010, "CTRL before the release probe");
            @(posedge clk);
            #(0.37 * clk_period);
            resets_before = reset_count;
            if (start == 0) begin
                fork
                    reset_pulse(RESET_CORE);
                join_none
                #1;
            end else begin
                reset_pulse(RESET_CORE);
                repeat (start - 1) @(posedge pclk);
                #1;
            end
            outcome = "";
            for (int i = 0; i < 3; i++) begin
                apb_access(1'b0, address[i], 32'd0, rdata[i], error[i], status);
                if (status != APB_OK) begin
                    fail($sformatf("release probe %0d: read of %03h did not complete (status %0d)", start, address[i], status));
                end
                outcome = {outcome, $sformatf(" %s %s", word_name(address[i]),
                                              error[i] ? "pslverr" : $sformatf("%08h", rdata[i]))};
            end
            if (error[1] && !error[0] && !error[2] && rdata[0] === 32'h0000_0010 && rdata[2] === 32'h0000_0010) begin
                fail($sformatf("release probe %0d: %s ended with pslverr between two CTRL reads of 00000010", start,
                               word_name(probed)));
            end
            if (!error[1] && rdata[1] !== 32'd0) begin
                fail($sformatf("release probe %0d: %s reads %08h after a core reset", start, word_name(probed), rdata[1]));
            end
            wait (reset_count == resets_before + 1);
            $display("INFO release probe %s:%s", start == 0 ? "during the core reset" :
                     $sformatf("from pclk cycle %0d after the core reset", start), outcome);
        end
        repeat (4) @(posedge pclk);
        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after the release probe");
    endtask

    // USER_CTRL restored after a core reset and before CTRL.enable, with the
    // write started in each of the first three pclk cycles after rst_n rises
    // and made again for as long as it ends with pslverr
    task automatic user_off_restore(input logic [31:0] value);
        logic [31:0] rdata;
        bit          error;
        int          status;
        int          refused;
        bit          early;
        bit          performed;
        string       what;
        for (int start = 1; start <= 3; start++) begin
            what = $sformatf("USER_CTRL write of %03h from pclk cycle %0d after a core reset", value[11:0], start);
            apb_write(REG_USER_CTRL, value);
            expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, value, "USER_CTRL before the core reset");
            @(posedge clk);
            #(0.37 * clk_period);
            reset_pulse(RESET_CORE);
            repeat (start - 1) @(posedge pclk);
            #1;
            refused = 0;
            performed = 1'b0;
            forever begin
                early = $realtime - reset_release_time < 3.0 * PCLK_PERIOD;
                apb_access(1'b1, REG_USER_CTRL, value, rdata, error, status);
                if (status != APB_OK) begin
                    fail($sformatf("%s: the access did not complete (status %0d)", what, status));
                    break;
                end
                if (!error) begin
                    performed = 1'b1;
                    break;
                end
                if (!early || refused == 3) begin
                    fail($sformatf("%s: pslverr %0.1f ns after the reset ended", what, $realtime - reset_release_time));
                    break;
                end
                refused++;
            end
            expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, value, what);
            expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, {what, ", CTRL"});
            $display("INFO %s: refused %0d times%s", what, refused, performed ? ", then performed" : "");
        end
    endtask

    // The pass sets CTRL.enable. USER_CTRL is written first, unless a restore
    // has just set it.
    task automatic user_off_pass(input string name, input logic [31:0] user_ctrl, input bit restored);
        case_name = name;
        no_coef_events = 1'b1;
        load_case();
        load_user_off();
        if (!restored) begin
            apb_write(REG_USER_CTRL, user_ctrl);
        end
        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, user_ctrl, "USER_CTRL before the pass");
        uo_user_ctrl = user_ctrl;
        uo_ctrl = 32'h0000_0001;

        $display("INFO user_off pass on case %s: %0d frames, %0d words, %0d accesses, USER_CTRL %03h", case_name, frames,
                 uo_words, uo_accesses, user_ctrl);
        start_pass();
        user_off_frames();
        finish_pass();
        collect_latency();
        user_off_results();
    endtask

    task automatic user_off_run();
        power_up(0);
        user_off_after_reset(RESET_CORE, 1'b1);
        user_off_after_reset(RESET_CORE, 1'b0);
        user_off_after_reset(RESET_APB, 1'b1);
        user_off_after_reset(RESET_APB, 1'b0);
        release_probe(REG_USER_CTRL);
        user_off_pass("user_off", 32'd0, 1'b0);

        // Every bit set, then a core reset between the passes
        apb_write(REG_USER_CTRL, 32'h0000_00F0);
        apb_write(REG_CTRL, 32'h0000_0F01);
        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'h0000_00F0, "USER_CTRL with every user_off bit set");
        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0001, "CTRL written 00000f01 beside every user_off bit set");
        #(0.37 * clk_period);
        reset_pulse(RESET_CORE);
        repeat (4) @(posedge pclk);
        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'd0, "USER_CTRL after a core reset with every user_off bit set");
        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after a core reset with every user_off bit set");
        user_off_pass("user_off_sweep", 32'd0, 1'b0);

        // Users 1 and 3 off through three core resets, then the split writes
        user_off_restore(32'h0000_00A0);
        user_off_pass("user_off_split", 32'h0000_00A0, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Spectrum buffer cycles
    // ------------------------------------------------------------------------
    // The slot_free and pair_hold cases run on the port model's files, as
    // the user_off cases do.
    function automatic bit buffer_case();
        return case_name == "slot_free" || case_name == "pair_hold" || case_name == "deadline_bit";
    endfunction

    task automatic buffer_pass(input string name);
        case_name = name;
        no_coef_events = 1'b1;
        load_case();
        load_user_off();
        expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'd0, "USER_CTRL before the pass");
        uo_user_ctrl = 32'd0;
        uo_ctrl = 32'h0000_0001;
        $display("INFO spectrum buffer pass on case %s: %0d frames, %0d words, %0d accesses", case_name, frames,
                 uo_words, uo_accesses);
        start_pass();
        user_off_frames();
        finish_pass();
        collect_latency();
        user_off_results();
        buffer_report();
    endtask

    // First and last words of a block taken near a MAC start or a MAC end,
    // against the m of that MAC from its first sample
    task automatic buffer_report();
        longint mac;
        longint since;
        for (int i = 0; i < usr_count; i++) begin
            if (usr_pair_of[i] != 0 && usr_pair_of[i] != 127) begin
                continue;
            end
            for (int b = 0; b < frames; b++) begin
                if (first_out_cycle[b] < 0) begin
                    continue;
                end
                mac = first_out_cycle[b] - MAC_TO_OUTPUT;
                since = usr_accept_of[i] - mac;
                if ((since >= -6 && since <= 2) || (since >= 630 && since <= 645)) begin
                    $display("INFO block %0d user %0d pair %0d taken in cycle %s of MAC %0d", usr_block_of[i],
                             usr_user_of[i], usr_pair_of[i], from_m(since), b);
                end
            end
        end
    endtask

    task automatic buffer_run();
        power_up(0);
        buffer_pass("slot_free");
        #(0.37 * clk_period);
        reset_pulse(RESET_CORE);
        repeat (4) @(posedge pclk);
        buffer_pass("pair_hold");
    endtask

    // ------------------------------------------------------------------------
    // Deadline bit
    // ------------------------------------------------------------------------
    // User 3's last word of blocks 1 to 4 is taken at phases 1,255 to 1,258,
    // so the deadline decision finds it READY, READY only for the take, or
    // still filling. The pass follows the latency run's own, from a power-up.
    localparam int DEADLINE_BIT_FIRST = 1;
    localparam int DEADLINE_BIT_LAST  = 4;

    task automatic deadline_bit_run();
        power_up(0);
        buffer_pass("deadline_bit");
        deadline_bit_report();
    endtask

    // Each of the four MACs must hold the case's STATUS read in its cycle m
    task automatic deadline_bit_report();
        longint      mac;
        longint      last;
        logic [75:0] line;
        int          reads;
        for (int b = DEADLINE_BIT_FIRST; b <= DEADLINE_BIT_LAST; b++) begin
            mac = first_out_cycle[b] - MAC_TO_OUTPUT;
            last = -1;
            for (int i = 0; i < usr_count; i++) begin
                if (usr_block_of[i] == b && usr_user_of[i] == 3 && usr_pair_of[i] == 127) begin
                    last = usr_accept_of[i];
                end
            end
            reads = 0;
            for (int a = 0; a < uo_accesses; a++) begin
                line = uo_access_mem[a][75:0];
                if (int'(line[55:52]) == UO_STATUS && from_model(line[51:32]) == mac) begin
                    reads++;
                    $display("INFO block %0d: user 3's last word taken in phase %0d, MAC at phase %0d, STATUS[16] %b and STATUS[7:4] %b in m",
                             b, last - pins(b, 0), mac - pins(b, 0), line[16], line[7:4]);
                end
            end
            if (first_out_cycle[b] < 0 || reads != 1) begin
                fail($sformatf("block %0d: %0d STATUS reads of the case in m, MAC start at phase %0d", b, reads,
                               mac - pins(b, 0)));
            end
        end
    endtask

    // After a core reset the restart strobe that the enable issues finds no
    // frame and no MAC behind it, so with no set in progress coef_ready is
    // low in the strobe's own cycle R and high in R - 1 and R + 1.
    longint reset_strobe_at = -1;
    int     reset_strobes_checked = 0;

    always @(posedge clk) begin : reset_strobe_admission
        if (reset_strobe_at >= 0 && rst_n && cycle >= reset_strobe_at - 1 && cycle <= reset_strobe_at + 1) begin
            if (coef_ready !== (cycle != reset_strobe_at)) begin
                fail($sformatf("restart strobe after a core reset expected in cycle %0d: coef_ready %b in cycle %s",
                               reset_strobe_at, coef_ready, cycle == reset_strobe_at ? "R" :
                               cycle < reset_strobe_at ? "R - 1" : "R + 1"));
            end
            if (cycle == reset_strobe_at + 1) begin
                reset_strobes_checked++;
            end
        end
    end

    task automatic reset_strobe_results(input int expected);
        if (reset_strobes_checked != expected) begin
            fail($sformatf("coef_ready checked at %0d restart strobes after a core reset, expected %0d",
                           reset_strobes_checked, expected));
        end
        $display("INFO coef_ready low in the cycle of %0d restart strobes after a core reset and high beside it",
                 reset_strobes_checked);
    endtask

    // ------------------------------------------------------------------------
    // Reset during a CTRL write
    // ------------------------------------------------------------------------
    // One reset alone, asserted in each clk cycle of a CTRL write from the
    // first cycle of the setup phase to the cycle after the access cycle,
    // in which CTRL holds the new value. The pclk edge that starts the setup
    // phase follows a clk edge by at most 0.05 ns, so the capturing edge
    // falls 0.88 of a period into the second cycle after it and the access
    // cycle is the fifth.
    localparam int SETUP_TO_ACCESS = 5;

    task automatic ctrl_write_reset_sweep(input int kind);
        logic [31:0] old_value;
        logic [31:0] wdata;
        logic [31:0] rdata;
        logic [31:0] after;
        logic [31:0] later;
        bit          error;
        int          status;
        int          resets_before;
        longint      setup;
        real         started;
        real         ended;
        string       name;
        string       outcome;
        string       when;
        name = kind == RESET_CORE ? "rst_n" : "presetn";
        old_value = kind == RESET_CORE ? 32'h0000_0000 : 32'h0000_0050;
        wdata = kind == RESET_CORE ? 32'h0000_00F1 : 32'h0000_00A1;
        for (int offset = -SETUP_TO_ACCESS; offset <= 1; offset++) begin
            if (kind == RESET_APB) begin
                apb_write(REG_CTRL, old_value);
                expect_register(REG_CTRL, 32'hFFFF_FFFF, old_value, $sformatf("CTRL old_value %s in cycle %0d", name, offset));
            end
            ctrl_uncertain = kind == RESET_APB;
            enable_off = 1'b0;
            resets_before = reset_count;
            align_to_pclk();
            setup = cycle_at(pclk_edge_time + 0.1);
            fork
                begin
                    // wait_until returns at the edge that ends its cycle
                    wait_until(setup + SETUP_TO_ACCESS + offset - 1);
                    #(0.37 * clk_period);
                    reset_pulse(kind);
                end
            join_none
            started = $realtime;
            apb_access(1'b1, REG_CTRL, wdata, rdata, error, status);
            ended = apb_done_time;
            wait (reset_count == resets_before + 1);
            repeat (4) @(posedge pclk);
            apb_read(REG_CTRL, after);
            wait_cycles(200);
            apb_read(REG_CTRL, later);

            if (status == APB_OK) begin
                outcome = $sformatf("ended after %0d pclk cycles with pslverr %b", int'((ended - started) / PCLK_PERIOD), error);
            end else begin
                outcome = status == APB_ABORTED ? "abandoned" : "timed out";
            end
            when = offset < 0 ? $sformatf("access - %0d", -offset) : $sformatf("access + %0d", offset);
            $display("INFO %s asserted in cycle %s of a CTRL write of %02h over %02h: the write %s, CTRL %08h after the reset",
                     name, when, wdata[7:0], old_value[7:0], outcome, after);
            if (later !== after) begin
                fail($sformatf("%s in cycle %s of a CTRL write: CTRL reads %08h after the reset, %08h 200 cycles later",
                               name, when, after, later));
            end
            if (kind == RESET_CORE) begin
                if (status != APB_OK) begin
                    fail($sformatf("rst_n in cycle %s of a CTRL write: the access did not end (status %0d)", when, status));
                end
                if (after !== 32'd0) begin
                    fail($sformatf("rst_n in cycle %s of a CTRL write: CTRL reads %08h after the core reset, expected 0",
                                   when, after));
                end
            end else begin
                if (status == APB_TIMEOUT) begin
                    fail($sformatf("presetn in cycle %s of a CTRL write: the access timed out", when));
                end
                if (status == APB_OK && !error && after !== wdata) begin
                    fail($sformatf("presetn in cycle %s of a CTRL write: the write ended without error, CTRL reads %08h",
                                   when, after));
                end
                if (after !== old_value && after !== wdata) begin
                    fail($sformatf("presetn in cycle %s of a CTRL write: CTRL reads %08h, neither %08h nor %08h",
                                   when, after, old_value, wdata));
                end
            end
            ctrl_uncertain = 1'b0;
            enable_off = !after[0];
        end
    endtask

    // ------------------------------------------------------------------------
    // Register kinds and SCRATCH
    // ------------------------------------------------------------------------
    logic [31:0] table_value [0:REGISTER_WORDS-1];

    // A write, then every read-write register read back
    task automatic table_write(input int word, input logic [31:0] wdata);
        apb_write(12'(4 * word), wdata);
        if (register_access[word] == READ_WRITE) begin
            table_value[word] = wdata & register_bits[word];
        end
        for (int r = 0; r < REGISTER_WORDS; r++) begin
            if (register_access[r] == READ_WRITE) begin
                expect_register(12'(4 * r), 32'hFFFF_FFFF, table_value[r],
                                $sformatf("%s after a write of %08h to %s", register_names[r], wdata, register_names[word]));
            end
        end
    endtask

    task automatic register_table_checks();
        logic [31:0] patterns [0:3];
        logic [31:0] value;
        logic [31:0] bit_mask;

        // Reset values
        for (int r = 0; r < REGISTER_WORDS; r++) begin
            expect_register(12'(4 * r), 32'hFFFF_FFFF, register_reset[r], {register_names[r], " reset value"});
            table_value[r] = register_reset[r];
        end

        // Read-write registers
        patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
        for (int r = 0; r < REGISTER_WORDS; r++) begin
            if (register_access[r] == READ_WRITE) begin
                for (int p = 0; p < 4; p++) begin
                    table_write(r, patterns[p]);
                end
            end
        end

        // Each SCRATCH bit alone at 1 and alone at 0
        for (int b = 0; b < 32; b++) begin
            bit_mask = 32'd1 << b;
            apb_write(REG_SCRATCH, bit_mask);
            expect_register(REG_SCRATCH, 32'hFFFF_FFFF, bit_mask, $sformatf("SCRATCH bit %0d written 1 alone", b));
            apb_write(REG_SCRATCH, ~bit_mask);
            expect_register(REG_SCRATCH, 32'hFFFF_FFFF, ~bit_mask, $sformatf("SCRATCH bit %0d written 0 alone", b));
        end
        table_value[REG_SCRATCH[11:2]] = ~bit_mask;

        // Read-only and counter words written with ones, beside nonzero read-write registers
        table_write(REG_CTRL[11:2], 32'h0000_00A0);
        table_write(REG_USER_CTRL[11:2], 32'h0000_0050);
        table_write(REG_SCRATCH[11:2], 32'h9669_C33C);
        for (int r = 0; r < REGISTER_WORDS; r++) begin
            if (register_access[r] != READ_WRITE) begin
                table_write(r, 32'hFFFF_FFFF);
                expect_register(12'(4 * r), 32'hFFFF_FFFF, register_reset[r],
                                $sformatf("%s after a write of ffffffff", register_names[r]));
            end
        end
        for (int r = 0; r < REGISTER_WORDS; r++) begin
            if (register_access[r] == READ_WRITE) begin
                table_write(r, 32'd0);
            end
        end
        $display("INFO register table: reset values, read bits and access kinds of %0d registers, each SCRATCH bit written 0 and 1",
                 REGISTER_WORDS);
    endtask

    // A SCRATCH write changes no other register and clears no counter
    task automatic scratch_keeps_others();
        logic [31:0] held [0:REGISTER_WORDS-1];
        logic [31:0] wdata;
        for (int r = 0; r < REGISTER_WORDS; r++) begin
            apb_read(12'(4 * r), held[r]);
        end
        wdata = ~held[REG_SCRATCH[11:2]];
        apb_write(REG_SCRATCH, wdata);
        for (int r = 0; r < REGISTER_WORDS; r++) begin
            expect_register(12'(4 * r), 32'hFFFF_FFFF, r == REG_SCRATCH[11:2] ? wdata : held[r],
                            $sformatf("%s after a SCRATCH write of %08h", register_names[r], wdata));
        end
    endtask

    // One reset alone in each clk cycle of a SCRATCH write, as for CTRL. The
    // core reset clears SCRATCH whether or not the write was performed.
    // After presetn it holds the old or the new word whole, the new one if
    // the write ended without error.
    task automatic scratch_write_reset_sweep(input int kind);
        logic [31:0] old_value;
        logic [31:0] wdata;
        logic [31:0] rdata;
        logic [31:0] after;
        logic [31:0] later;
        bit          error;
        int          status;
        int          resets_before;
        longint      setup;
        string       name;
        string       when;
        string       outcome;
        name = kind == RESET_CORE ? "rst_n" : "presetn";
        old_value = 32'h3C5A_96E1;
        wdata = ~old_value;
        for (int offset = -SETUP_TO_ACCESS; offset <= 1; offset++) begin
            when = offset < 0 ? $sformatf("access - %0d", -offset) : $sformatf("access + %0d", offset);
            apb_write(REG_SCRATCH, old_value);
            expect_register(REG_SCRATCH, 32'hFFFF_FFFF, old_value, $sformatf("SCRATCH before %s in cycle %s", name, when));
            ctrl_uncertain = kind == RESET_APB;
            resets_before = reset_count;
            align_to_pclk();
            setup = cycle_at(pclk_edge_time + 0.1);
            fork
                begin
                    wait_until(setup + SETUP_TO_ACCESS + offset - 1);
                    #(0.37 * clk_period);
                    reset_pulse(kind);
                end
            join_none
            apb_access(1'b1, REG_SCRATCH, wdata, rdata, error, status);
            wait (reset_count == resets_before + 1);
            repeat (4) @(posedge pclk);
            apb_read(REG_SCRATCH, after);
            wait_cycles(200);
            apb_read(REG_SCRATCH, later);
            ctrl_uncertain = 1'b0;

            outcome = status == APB_OK ? $sformatf("ended with pslverr %b", error) :
                      status == APB_ABORTED ? "abandoned" : "timed out";
            $display("INFO %s asserted in cycle %s of a SCRATCH write of %08h over %08h: the write %s, SCRATCH %08h after the reset",
                     name, when, wdata, old_value, outcome, after);
            if (later !== after) begin
                fail($sformatf("%s in cycle %s of a SCRATCH write: SCRATCH reads %08h after the reset, %08h 200 cycles later",
                               name, when, after, later));
            end
            if (kind == RESET_CORE) begin
                if (status != APB_OK) begin
                    fail($sformatf("rst_n in cycle %s of a SCRATCH write: the access did not end (status %0d)", when, status));
                end
                if (after !== 32'd0) begin
                    fail($sformatf("rst_n in cycle %s of a SCRATCH write: SCRATCH reads %08h after the core reset, expected 0",
                                   when, after));
                end
            end else begin
                if (status == APB_TIMEOUT) begin
                    fail($sformatf("presetn in cycle %s of a SCRATCH write: the access timed out", when));
                end
                if (status == APB_OK && !error && after !== wdata) begin
                    fail($sformatf("presetn in cycle %s of a SCRATCH write: the write ended without error, SCRATCH reads %08h",
                                   when, after));
                end
                if (after !== old_value && after !== wdata) begin
                    fail($sformatf("presetn in cycle %s of a SCRATCH write: SCRATCH reads %08h, neither %08h nor %08h",
                                   when, after, old_value, wdata));
                end
            end
        end
    endtask

    // SCRATCH read and write in the first pclk cycle after a reset ends
    task automatic scratch_after_reset(input int kind, input bit write_first);
        logic [31:0] earlier;
        logic [31:0] base;
        logic [31:0] wdata;
        logic [31:0] rdata;
        bit          error;
        int          status;
        bit          landed;
        bit          early;
        bit          write;
        string       what;
        string       outcome;
        earlier = 32'h8421_1248;
        base = kind == RESET_APB ? earlier : 32'd0;
        wdata = 32'h7BDE_EDB7;
        what = $sformatf("SCRATCH %s in the first pclk cycle after the %s reset", write_first ? "write" : "read",
                         reset_name(kind));
        apb_write(REG_SCRATCH, earlier);
        expect_register(REG_SCRATCH, 32'hFFFF_FFFF, earlier, "SCRATCH before the reset");
        landed = 1'b0;
        @(posedge clk);
        #(0.37 * clk_period);
        reset_pulse(kind);
        outcome = "";
        for (int step = 0; step < 2; step++) begin
            early = kind == RESET_CORE && $realtime - reset_release_time < 3.0 * PCLK_PERIOD;
            write = (step == 0) == write_first;
            if (write) begin
                apb_access(1'b1, REG_SCRATCH, wdata, rdata, error, status);
                landed = status == APB_OK && !error;
            end else begin
                apb_access(1'b0, REG_SCRATCH, 32'd0, rdata, error, status);
                if (status == APB_OK && !error && rdata !== (landed ? wdata : base)) begin
                    fail($sformatf("%s: SCRATCH reads %08h, expected %08h", what, rdata, landed ? wdata : base));
                end
            end
            if (status != APB_OK) begin
                fail($sformatf("%s: the access did not complete (status %0d)", what, status));
            end else if (error && !early) begin
                fail($sformatf("%s: pslverr %0.1f ns after the reset ended", what, $realtime - reset_release_time));
            end
            outcome = {outcome, $sformatf(" %s %0s", write ? "write" : "read", error ? "refused" : "performed")};
        end
        repeat (4) @(posedge pclk);
        expect_register(REG_SCRATCH, 32'hFFFF_FFFF, landed ? wdata : base, what);
        $display("INFO %s:%s", what, outcome);
    endtask

    task automatic scratch_checks();
        scratch_after_reset(RESET_CORE, 1'b1);
        scratch_after_reset(RESET_CORE, 1'b0);
        scratch_after_reset(RESET_APB, 1'b1);
        scratch_after_reset(RESET_APB, 1'b0);
        release_probe(REG_SCRATCH);
    endtask

    // ------------------------------------------------------------------------
    // Register writes in the regs pass
    // ------------------------------------------------------------------------
    // In block 7 user 3 sends its last word at phase 1,230, so the MAC waits
    // for it from the end of the FFT. A CTRL write of 81 and one of 01 are
    // performed in that wait: the field that antenna_off takes is user_off's
    // place in USER_CTRL, and neither write may start the MAC or reach it.
    localparam int WAIT_BLOCK = 7;
    localparam int WAIT_PHASE = 1230;

    function automatic bit regs_waiting_block(input int block);
        return test_name == "regs" && block == WAIT_BLOCK;
    endfunction

    function automatic void regs_wait_block(input int block);
        add_pairs(block, 4'b1111, 0, 126, frame_time(block - 1, 1300));
        add_pairs(block, 4'b0111, 127, 127, frame_time(block - 1, 1300));
        add_pairs(block, 4'b1000, 127, 127, frame_time(block, WAIT_PHASE));
    endfunction

    task automatic regs_traffic_hook(input int frame);
        logic [31:0] blocks_before;
        logic [31:0] blocks_after;
        if (frame == 3) begin
            apb_write(REG_SCRATCH, 32'h6996_0FF0);
            expect_register(REG_SCRATCH, 32'hFFFF_FFFF, 32'h6996_0FF0, "SCRATCH written in traffic");
            expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0001, "CTRL after a SCRATCH write in traffic");
            expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'd0, "USER_CTRL after a SCRATCH write in traffic");
        end
        if (frame == WAIT_BLOCK) begin
            wait_until(frame_time(WAIT_BLOCK, 1070));
            apb_read(REG_BLOCKS, blocks_before);
            apb_write(REG_CTRL, 32'h0000_0081);
            expect_register(REG_USER_CTRL, 32'hFFFF_FFFF, 32'd0, "USER_CTRL after a CTRL write of 00000081");
            apb_write(REG_CTRL, 32'h0000_0001);
            apb_read(REG_BLOCKS, blocks_after);
            if (blocks_after !== blocks_before) begin
                fail($sformatf("block %0d: BLOCK_COUNT %0d before the CTRL writes of 81 and 01 and %0d after them, so a MAC started while user 3 was missing",
                               WAIT_BLOCK, blocks_before, blocks_after));
            end
            if (cycle >= frame_time(WAIT_BLOCK, WAIT_PHASE)) begin
                fail($sformatf("block %0d: the CTRL writes in the MAC's wait ended at %s, after user 3's last word",
                               WAIT_BLOCK, frame_phase(cycle)));
            end
            $display("INFO block %0d: CTRL written 81 and 01 while the MAC waited for user 3, ended at %s, BLOCK_COUNT %0d",
                     WAIT_BLOCK, frame_phase(cycle), blocks_after);
        end
    endtask

    // ------------------------------------------------------------------------
    // Output queue full
    // ------------------------------------------------------------------------
    // out_ready is held low from the start of a second backpressure pass.
    // Blocks 0 and 1 then hold the two IFFT memories, blocks 2 and 3 take
    // the last two records of the queue as zero blocks, and every later
    // block finds the queue full and is lost.
    localparam int QUEUE_FRAMES = 8;
    localparam int QUEUE_SAMPLES = 4 * 128;

    bit queue_check = 1'b0;
    int queue_count;
    int queue_mismatches;

    always @(posedge clk) begin : queue_monitor
        logic [23:0] expected;
        if (queue_check && out_valid && out_ready) begin
            expected = queue_count < 256 ? exp_mem[queue_count][23:0] : 24'd0;
            if (queue_count >= QUEUE_SAMPLES) begin
                fail($sformatf("queue full: output sample %0d beyond the %0d of the four queued records", queue_count,
                               QUEUE_SAMPLES));
            end else if (out_data !== expected) begin
                queue_mismatches++;
                if (queue_mismatches <= 4) begin
                    fail($sformatf("queue full: record %0d sample %0d: out_data %06h, expected %06h", queue_count / 128,
                                   queue_count % 128, out_data, expected));
                end
            end
            queue_count++;
        end
    end

    task automatic queue_full_pass();
        logic [31:0] out_drop;
        logic [31:0] expected;
        longint      deadline;
        apb_write(REG_CTRL, 32'd0);
        apb_write(REG_OUT_DROP, 32'd0);
        start_pass();
        out_check = 1'b0;
        ready_mode = READY_LOW;
        ant_end = QUEUE_FRAMES * 128;
        queue_count = 0;
        queue_mismatches = 0;
        queue_check = 1'b1;
        for (int f = 1; f <= QUEUE_FRAMES; f++) begin
            wait_until(frame_time(f, 300));
            apb_read(REG_OUT_DROP, out_drop);
            expected = {16'(f < 4 ? 0 : f - 4), 16'(f < 2 ? 0 : f < 4 ? f - 2 : 2)};
            if (out_drop !== expected) begin
                fail($sformatf("queue full, %0d MACs with out_ready low: OUT_DROP_COUNT %08h, expected %08h", f, out_drop,
                               expected));
            end
        end
        if (queue_count != 0) begin
            fail($sformatf("queue full: %0d samples taken while out_ready was low", queue_count));
        end
        ready_mode = READY_HIGH;
        deadline = cycle + QUEUE_SAMPLES + 2000;
        wait_until(deadline);
        queue_check = 1'b0;
        if (queue_count != QUEUE_SAMPLES || queue_mismatches != 0) begin
            fail($sformatf("queue full: %0d samples after out_ready rose, %0d differ, expected blocks 0 and 1 and two zero blocks",
                           queue_count, queue_mismatches));
        end
        stop_pass();
        expect_register(REG_OUT_DROP, 32'hFFFF_FFFF, {16'd4, 16'd2}, "OUT_DROP_COUNT after the queue-full pass");
        $display("INFO queue full: %0d MACs with out_ready low, 2 zero blocks and %0d lost, %0d samples after out_ready rose",
                 QUEUE_FRAMES, QUEUE_FRAMES - 4, queue_count);
    endtask

    // ------------------------------------------------------------------------
    // Coefficient admission
    // ------------------------------------------------------------------------
    // Blocks 2 to 7 each get word 0 of the next set for antenna 1, offered
    // from cycle m + offset and followed by the rest of that set. In blocks 3
    // and 4 the 768th word of the set in progress is held back and offered
    // first, from cycle m - 3 and m - 4, so that set is complete at the
    // decision only if that word is counted.
    //
    // The deadline pass also loads set 1 of antenna 1 again in block 1, from
    // a word with coef_addr = 0 offered in cycle m - 4, which must leave
    // partition 1 out of that block.
    localparam int ADMIT_FIRST  = 2;
    localparam int ADMIT_BLOCKS = 6;
    localparam int NO_OFFER     = 1000;
    localparam int MAX_OFFERS   = 2 * ADMIT_BLOCKS + 1;
    localparam int RELOAD_BLOCK = 1;
    localparam int RELOAD_AT    = -4;

    int     admit_offset [0:ADMIT_BLOCKS-1] = '{-3, -2, -1, 0, 1, 2};
    int     admit_set    [0:ADMIT_BLOCKS-1] = '{4, 1, 4, 1, 4, 1};
    int     admit_last   [0:ADMIT_BLOCKS-1] = '{NO_OFFER, -3, -4, NO_OFFER, NO_OFFER, NO_OFFER};
    longint admit_mac    [0:MAX_FRAMES-1];
    bit     admit_deadline = 1'b0;

    // Offers as made
    int     offers;
    int     offer_block    [0:MAX_OFFERS-1];
    int     offer_offset   [0:MAX_OFFERS-1];
    int     offer_address  [0:MAX_OFFERS-1];
    int     offer_set      [0:MAX_OFFERS-1];
    int     offer_position [0:MAX_OFFERS-1];

    function automatic string from_m(input longint since);
        return since < 0 ? $sformatf("m - %0d", -since) : $sformatf("m + %0d", since);
    endfunction

    // coef_ready around each MAC with an offer
    always @(posedge clk) begin : admission_ready
        longint since;
        if (admission_case() && traffic_on && rst_n) begin
            for (int b = 0; b < MAX_FRAMES; b++) begin
                if (admit_mac[b] >= 0) begin
                    since = cycle - admit_mac[b];
                    if (since >= -2 && since <= 660 && coef_ready !== 1'b0) begin
                        fail($sformatf("block %0d: coef_ready %b in cycle %s, low from m - 2 to m + 660", b, coef_ready, from_m(since)));
                    end
                    if ((since == -4 || since == -3 || since == 661) && coef_ready !== 1'b1) begin
                        fail($sformatf("block %0d: coef_ready %b in cycle %s, expected high", b, coef_ready, from_m(since)));
                    end
                end
            end
        end
    end

    // One word for antenna 1, offered from cycle m + offset. The driver raises
    // coef_valid in the cycle after the one it is given.
    function automatic void add_offer(input int block, input int offset, input int set, input int address,
                                      input longint mac);
        add_coef(1, address, set * SET_WORDS + address, mac + offset - 1, 0);
        offer_block[offers] = block;
        offer_offset[offers] = offset;
        offer_address[offers] = address;
        offer_set[offers] = set;
        offer_position[offers] = coef_count - 1;
        offers++;
        $display("INFO block %0d: word %0d of set %0d for antenna 1 offered from cycle %0d, %s for m = %0d",
                 block, address, set, mac + offset, from_m(offset), mac);
    endfunction

    task automatic admission_hook(input int frame);
        int     index;
        int     last_word;
        longint mac;
        if (admit_deadline && frame == RELOAD_BLOCK) begin
            predict_mac(frame, mac);
            admit_mac[frame] = mac;
            add_offer(frame, RELOAD_AT, 1, 0, mac);
            add_set(1, 1, 1, SET_WORDS - 1, mac + RELOAD_AT - 1, 0);
        end
        index = frame - ADMIT_FIRST;
        if (index < 0 || index >= ADMIT_BLOCKS) begin
            return;
        end

        // A user is missing in every block of the deadline pass, so each MAC
        // starts at phase 1,260, counted from the strobe at the pins.
        if (admit_deadline) begin
            mac = frame_time(frame, 0) + 1 + INPUT_DEPTH + 1260;
        end else begin
            predict_mac(frame, mac);
        end
        admit_mac[frame] = mac;

        if (admit_last[index] != NO_OFFER) begin
            add_offer(frame, admit_last[index], admit_set[index - 1], SET_WORDS - 1, mac);
        end
        add_offer(frame, admit_offset[index], admit_set[index], 0, mac);
        last_word = SET_WORDS - 1;
        if (index + 1 < ADMIT_BLOCKS && admit_last[index + 1] != NO_OFFER) begin
            last_word = SET_WORDS - 2;
        end
        add_set(1, admit_set[index], 1, last_word, mac + admit_offset[index] - 1, 0);
    endtask

    // A word offered up to m - 3 is taken at once, a later one in m + 661.
    // Every MAC with an offer must start where the offers were placed, which
    // its first sample shows at m + 1,722.
    task automatic admission_results();
        longint mac;
        longint expected;
        longint accepted;
        string  word;
        for (int offer = 0; offer < offers; offer++) begin
            mac = admit_mac[offer_block[offer]];
            expected = offer_offset[offer] <= -3 ? mac + offer_offset[offer] : mac + 661;
            accepted = coef_accepted[offer_position[offer]];
            word = $sformatf("word %0d of set %0d", offer_address[offer], offer_set[offer]);
            if (offer_position[offer] >= coef_position) begin
                fail($sformatf("block %0d: %s offered in cycle %s never accepted, expected in %s", offer_block[offer],
                               word, from_m(offer_offset[offer]), from_m(expected - mac)));
            end else if (accepted != expected) begin
                fail($sformatf("block %0d: %s offered in cycle %s accepted in cycle %s, expected %s", offer_block[offer],
                               word, from_m(offer_offset[offer]), from_m(accepted - mac), from_m(expected - mac)));
            end else begin
                $display("INFO block %0d: %s offered in cycle %s accepted in cycle %s", offer_block[offer], word,
                         from_m(offer_offset[offer]), from_m(accepted - mac));
            end
        end
        for (int b = 1; b < ADMIT_FIRST + ADMIT_BLOCKS; b++) begin
            if (admit_mac[b] >= 0 && first_out_cycle[b] != admit_mac[b] + MAC_TO_OUTPUT) begin
                fail($sformatf("block %0d: first sample at cycle %0d, m + %0d for the offers' m = %0d, expected m + %0d",
                               b, first_out_cycle[b], first_out_cycle[b] - admit_mac[b], admit_mac[b], MAC_TO_OUTPUT));
            end
        end
        $display("INFO %0d offers around %s MAC starts of blocks %0d to %0d%s", offers,
                 admit_deadline ? "deadline" : "early", ADMIT_FIRST, ADMIT_FIRST + ADMIT_BLOCKS - 1,
                 admit_mac[RELOAD_BLOCK] >= 0 ? $sformatf(" and the early MAC start of block %0d", RELOAD_BLOCK) : "");
    endtask

    // After the antenna_off pass, from a core reset: partition 0 off with its
    // set in progress, so admission stays open after phase 280. The second
    // case leaves user 3 out of blocks 2 to 7, whose MACs start at the deadline.
    task automatic admission_pass(input string name);
        #(0.37 * clk_period);
        reset_pulse(RESET_CORE);
        repeat (4) @(posedge pclk);
        case_name = name;
        admit_deadline = name == "admission_deadline";
        no_coef_events = 1'b0;
        load_case();
        plan_antenna_off();
        for (int b = 0; b < MAX_FRAMES; b++) begin
            admit_mac[b] = -1;
        end
        offers = 0;
        $display("INFO admission pass on case %s: %0d frames", case_name, frames);
        start_pass();
        run_frames(frames);
        finish_pass();
        collect_latency();
        report_coef_sets();
        admission_results();
        check_counters(0, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Restart
    // ------------------------------------------------------------------------
    localparam int SET_AT_PHASE_700  = 0;
    localparam int SET_AT_PHASE_1100 = 1;
    localparam int SET_IN_M659       = 2;
    localparam int SET_IN_M660       = 3;
    localparam int SET_IN_M2         = 4;
    localparam int SET_IN_M1         = 5;
    localparam int TOGGLE_TWICE      = 6;
    localparam int CLEAR_IN_WAIT     = 7;
    localparam int APB_RESET_IN_WAIT = 8;
    localparam int CORE_RESET_AHEAD  = 9;
    localparam int CORE_RESET_IN_MAC = 10;
    localparam int CORE_RESET_IN_M3  = 11;

    // A restart strobe comes at least this many cycles after the last strobe
    localparam int STROBE_TO_RESTART = 1066;

    // CTRL.enable cleared and set again in the FFT of a restart strobe at
    // the pins in cycle R, in cycles R + 300 and R + 400
    localparam int TOGGLE_CLEAR = 300;
    localparam int TOGGLE_SET   = 400;

    longint segment_origin [0:MAX_FRAMES-1];
    bit     block_lost     [0:MAX_FRAMES-1];
    int     restart_kinds  [0:5];

    // The next segment of the stream from block first, with its first
    // sample in port cycle after (driver time)
    task automatic start_segment(input int first, input longint first_sample);
        int last;
        last = first + SEGMENT_FRAMES - 1;
        if (frames - 1 - last < SEGMENT_FRAMES) begin
            last = frames - 1;
        end
        if (usr_position != usr_count) begin
            fail($sformatf("segment of block %0d: %0d user words of the last segment not taken", first,
                           usr_count - usr_position));
        end
        start_cycle = first_sample - longint'(FRAME_CYCLES) * first;
        for (int b = first; b <= last; b++) begin
            segment_origin[b] = start_cycle;
            frame_sent[b] = -1;
        end
        usr_count = 0;
        for (int b = first; b <= last; b++) begin
            default_block(b, 4'b1111);
        end
        usr_position = 0;
        ant_index = first * 128;
        ant_end = (last + 1) * 128;
        ant_next = first_sample;
        ant_run = 1'b1;
    endtask

    // A CTRL write returns several cycles after its access cycle, and a reset
    // sequence later still, so the segment is placed by a process of its own
    // and its first sample keeps its cycle.
    task automatic place_segment(input int first, input longint first_sample);
        fork
            begin
                wait_until(first_sample - 20);
                start_segment(first, first_sample);
            end
        join_none
    endtask

    // Samples around the expected strobe, in driver time (one cycle ahead of
    // the port)
    task automatic restart_probe(input longint strobe, input bit late_probe, output longint first_sample);
        if (late_probe) begin
            first_sample = strobe - INPUT_DEPTH;
            junk_last = first_sample - SAMPLE_SPACING;
        end else begin
            junk_last = strobe - INPUT_DEPTH - 1;
            first_sample = junk_last + SAMPLE_SPACING;
        end
        if (junk_next > junk_last + SAMPLE_SPACING) begin
            fail($sformatf("restart strobe expected in cycle %0d: samples outside the stream already sent up to cycle %0d",
                           strobe, junk_next - SAMPLE_SPACING));
        end
    endtask

    // With CTRL.enable at 1 and no set in progress, coef_ready falls at
    // phase 280 of the frame that a restart strobe starts. It is therefore
    // high in cycle R + 279 and low in R + 280 for a strobe at the pins in
    // cycle R, which bounds the strobe from both sides. After a core reset
    // this probes the restart that the enable issues, and the sets loaded
    // afterwards leave the segment's strobe to its samples alone.
    longint admission_strobe = -1;

    always @(posedge clk) begin : restart_admission
        if (admission_strobe >= 0 && rst_n) begin
            if (cycle == admission_strobe + 279 && coef_ready !== 1'b1) begin
                fail($sformatf("restart strobe expected in cycle %0d: coef_ready %b in cycle R + 279, expected high",
                               admission_strobe, coef_ready));
            end
            if (cycle == admission_strobe + 280 && coef_ready !== 1'b0) begin
                fail($sformatf("restart strobe expected in cycle %0d: coef_ready %b in cycle R + 280, phase 280 of its frame",
                               admission_strobe, coef_ready));
            end
        end
    end

    // A core reset in the wait clears CTRL.enable and the owed block, whose
    // samples never come. The sets are loaded again only after phase 280 of
    // the next restart strobe's frame (restart_cut).
    task automatic core_reset_in_wait(input int last, input longint mac);
        if (out_count != last * 128) begin
            fail($sformatf("core reset in the restart wait: %0d output samples, expected %0d", out_count, last * 128));
        end
        reset_pulse(RESET_CORE);
        out_count = (last + 1) * 128;
        block_lost[last] = 1'b1;
        counted_from = last + 1;
        $display("INFO core reset in the restart wait after block %0d, released in cycle %0d (%s); block %0d is lost",
                 last, cycle, from_m(cycle - mac), last);
        repeat (4) @(posedge pclk);
        expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after a core reset in the restart wait");
        expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after a core reset in the restart wait");
        expect_register(REG_BLOCKS, 32'hFFFF_FFFF, 32'd0, "BLOCK_COUNT after a core reset in the restart wait");
        coef_count = 0;
        coef_position = 0;
    endtask

    // Clear CTRL.enable after the strobe that ends block last and set it
    // again as kind says. The strobe must reach the pins in cycle
    // max(access + 1, m + 660) + 2 for the last set, and the next segment's
    // samples probe it: a late probe puts the first sample of the segment at
    // the pins in the cycle after the strobe, an early probe puts a sample
    // outside the stream at the pins in the strobe's own cycle.
    //
    // After a core reset the enable restarts at once, in cycle R. No set is
    // loaded until phase 280 of that frame, so coef_ready probes R from both
    // sides. CTRL.enable is then cleared, the sets are loaded, and it is set
    // again before phase 1,064, so the segment's strobe follows R by 1,066
    // cycles. The sets are loaded around that strobe (add_sets_after_restart).
    task automatic restart_cut(input int last, input int kind);
        longint mac;
        longint strobe;
        longint performed;
        longint first_sample;
        longint enable_again;
        longint reset_strobe;
        int     reset_at;
        bit     late_probe;
        bit     core_reset;
        string  what;

        bit     status_read;
        int     clear_phase;

        // Clearing CTRL.enable holds usr_ready low, so a clear at phase 300
        // keeps the last block's pair-127 words until the set. Only the set at
        // phase 700 comes early enough for the MAC to start as in every other
        // block, which the cycles placed against m rely on.
        clear_phase = kind == SET_AT_PHASE_700 ? 300 : 600;
        wait_until(frame_time(last, clear_phase));
        junk_sent = 0;
        apb_write(REG_CTRL, 32'd0);
        status_read = 1'b0;
        core_reset = kind == CORE_RESET_AHEAD || kind == CORE_RESET_IN_MAC || kind == CORE_RESET_IN_M3;
        reset_at = kind == CORE_RESET_AHEAD ? -40 : kind == CORE_RESET_IN_MAC ? 300 : -3;
        reset_strobe = -1;

        late_probe = kind == SET_AT_PHASE_1100 || kind == SET_IN_M659 || kind == SET_IN_M2 || kind == CLEAR_IN_WAIT
                     || kind == APB_RESET_IN_WAIT || kind == CORE_RESET_IN_MAC || kind == CORE_RESET_IN_M3;
        case (kind)
            SET_AT_PHASE_1100: begin
                predict_mac(last, mac);
                wait_until(frame_time(last, 1100));
                apb_write(REG_CTRL, 32'd1);
                performed = cycle;
                what = "phase 1,100";
            end
            SET_IN_M659, SET_IN_M660, SET_IN_M2, SET_IN_M1: begin
                predict_mac(last, mac);
                performed = mac + (kind == SET_IN_M659 ? 659 : kind == SET_IN_M660 ? 660 : kind == SET_IN_M2 ? -2 : -1);
                what = $sformatf("cycle %s", from_m(performed - mac));
                strobe = (performed + 1 > mac + 660 ? performed + 1 : mac + 660) + 2;
                restart_probe(strobe, late_probe, first_sample);
                place_segment(last + 1, first_sample);
                if (performed > mac) begin
                    wait_until(mac + 100);
                    check_block_status(last);
                    status_read = 1'b1;
                end
                wait_until(performed - 30);
                ctrl_write_in_cycle(32'd1, performed, {"restart set in ", what}, performed);
            end
            default: begin
                // Set at phase 700; the other kinds add their writes or resets in the wait
                wait_until(frame_time(last, 700));
                apb_write(REG_CTRL, 32'd1);
                what = "phase 700";
                if (kind == TOGGLE_TWICE) begin
                    wait_until(frame_time(last, 800));
                    apb_write(REG_CTRL, 32'd0);
                    wait_until(frame_time(last, 900));
                    apb_write(REG_CTRL, 32'd1);
                    what = "phase 700, cleared at phase 800 and set at phase 900";
                end
                performed = cycle;
                predict_mac(last, mac);
            end
        endcase
        if (kind == SET_AT_PHASE_700 || kind == SET_AT_PHASE_1100 || kind == TOGGLE_TWICE || kind >= CLEAR_IN_WAIT) begin
            if (performed + 10 >= mac + 659) begin
                fail($sformatf("restart after block %0d: the write at %s ended at cycle %0d, too late for m = %0d",
                               last, what, performed, mac));
            end
            strobe = mac + 662;
            if (kind == CLEAR_IN_WAIT) begin
                strobe = mac + 703;
                what = {what, ", cleared in cycle m + 659 and set in cycle m + 700"};
            end
            if (kind == APB_RESET_IN_WAIT) begin
                what = {what, ", presetn asserted in cycle m + 655"};
            end
            if (core_reset) begin
                enable_again = mac + (kind == CORE_RESET_AHEAD ? 200 : kind == CORE_RESET_IN_MAC ? 450 : 150);
                reset_strobe = enable_again + 3;
                strobe = reset_strobe + STROBE_TO_RESTART;
                what = {what, $sformatf(", rst_n asserted in cycle %s and set in cycle %s (strobe in cycle %0d, %s), cleared and set in R + %0d and R + %0d",
                                        from_m(reset_at), from_m(enable_again - mac), reset_strobe,
                                        from_m(reset_strobe - mac), TOGGLE_CLEAR, TOGGLE_SET)};
            end
            restart_probe(strobe, late_probe, first_sample);
            place_segment(last + 1, first_sample);
        end
        admission_strobe = core_reset ? reset_strobe : strobe;
        reset_strobe_at = core_reset ? reset_strobe : -1;
        $display("INFO restart after block %0d: CTRL.enable cleared at %s, set at %s, MAC of block %0d at cycle %0d; strobe expected at the pins in cycle %0d (m + %0d), %s probe",
                 last, frame_phase(frame_time(last, clear_phase)), what, last, mac, strobe, strobe - mac,
                 late_probe ? "late" : "early");
        if (!status_read && kind != CORE_RESET_AHEAD && kind != CORE_RESET_IN_M3) begin
            wait_until(mac + 100);
            check_block_status(last);
        end

        // Writes and resets while the restart waits
        case (kind)
            CLEAR_IN_WAIT: begin
                wait_until(mac + 659 - 30);
                ctrl_write_in_cycle(32'd0, mac + 659, "restart cancelled in cycle m + 659", performed);
                ctrl_write_in_cycle(32'd1, mac + 700, "restart set again in cycle m + 700", performed);
            end
            APB_RESET_IN_WAIT: begin
                wait_until(mac + 654);
                #(0.37 * clk_period);
                reset_pulse(RESET_APB);
                repeat (4) @(posedge pclk);
                expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd1, "CTRL after an APB reset in the restart wait");
            end
            CORE_RESET_AHEAD, CORE_RESET_IN_MAC, CORE_RESET_IN_M3: begin
                wait_until(mac + reset_at - 1);
                #(0.37 * clk_period);
                core_reset_in_wait(last, mac);
                wait_until(enable_again - 30);
                ctrl_write_in_cycle(32'd1, enable_again, "enable after a core reset in the restart wait", performed);
                wait_until(reset_strobe + TOGGLE_CLEAR - 30);
                ctrl_write_in_cycle(32'd0, reset_strobe + TOGGLE_CLEAR, "clear in the FFT of the restart after a core reset",
                                    performed);
                add_sets_after_restart(strobe);
                ctrl_write_in_cycle(32'd1, reset_strobe + TOGGLE_SET, "set in the FFT of the restart after a core reset",
                                    performed);
            end
            default: ;
        endcase

        wait_until(first_sample + 2);
        if (frame_sent[last + 1] < 0) begin
            fail($sformatf("segment from block %0d: first sample not sent by cycle %0d, planned for cycle %0d, so the strobe was not probed",
                           last + 1, cycle, first_sample));
        end else if (frame_sent[last + 1] != first_sample) begin
            fail($sformatf("segment from block %0d: first sample sent in cycle %0d, not in cycle %0d, so the strobe was not probed",
                           last + 1, frame_sent[last + 1], first_sample));
        end
        $display("INFO segment from block %0d: %0d samples outside the stream sent, first sample at the pins in cycle %0d",
                 last + 1, junk_sent, first_sample + 1 + INPUT_DEPTH);
    endtask

    // A block's first sample lies at one distance from the end of its frame
    // in every segment, block 0 and each block after a restart included.
    task automatic restart_results();
        longint reference;
        longint distance;
        string  lost;
        reference = first_out_cycle[1] - (segment_origin[1] + longint'(FRAME_CYCLES) * 1);
        lost = "";
        for (int b = 1; b < frames; b++) begin
            if (block_lost[b]) begin
                lost = {lost, $sformatf(" %0d", b)};
                continue;
            end
            distance = first_out_cycle[b] - (segment_origin[b] + longint'(FRAME_CYCLES) * b);
            if (first_out_cycle[b] < 0 || distance != reference) begin
                fail($sformatf("block %0d: first sample %0d cycles after the end of its frame, block 1 had %0d",
                               b, distance, reference));
            end
        end
        $display("INFO every block's first sample %0d cycles after its last antenna sample at the port%s", reference,
                 lost == "" ? "" : {", blocks lost to a core reset:", lost});
    endtask

    // One pass of the restart case, cut after each segment but the last as
    // restart_kinds gives
    task automatic restart_pass(input int cuts);
        frames = (cuts + 1) * SEGMENT_FRAMES;
        counted_from = 0;
        for (int b = 0; b < MAX_FRAMES; b++) begin
            block_lost[b] = 1'b0;
        end
        junk_run = 1'b1;
        start_pass();
        ant_end = SEGMENT_FRAMES * 128;
        for (int b = 0; b < MAX_FRAMES; b++) begin
            segment_origin[b] = start_cycle;
        end
        for (int c = 0; c <= cuts; c++) begin
            int first;
            first = c * SEGMENT_FRAMES;
            junk_run = c < cuts;
            for (int f = first + 1; f < first + SEGMENT_FRAMES; f++) begin
                wait_until(frame_time(f, 300));
                check_block_status(f - 1);
            end
            if (c < cuts) begin
                restart_cut(first + SEGMENT_FRAMES - 1, restart_kinds[c]);
            end
        end
        wait_until(frame_time(frames, 300));
        check_block_status(frames - 1);
        finish_pass();
        collect_latency();
        restart_results();
        check_counters(0, 1'b0);
    endtask

    // The second pass starts from a core reset and makes the writes and
    // resets that can meet a waiting restart.
    task automatic restart_run();
        power_up(0);
        restart_kinds = '{SET_AT_PHASE_700, SET_AT_PHASE_1100, SET_IN_M659, SET_IN_M660, SET_IN_M2, SET_IN_M1};
        restart_pass(6);

        #(0.37 * clk_period);
        reset_pulse(RESET_CORE);
        repeat (4) @(posedge pclk);
        admission_strobe = -1;
        restart_kinds = '{TOGGLE_TWICE, CLEAR_IN_WAIT, APB_RESET_IN_WAIT, CORE_RESET_AHEAD, CORE_RESET_IN_MAC,
                          CORE_RESET_IN_M3};
        $display("INFO second restart pass: a double toggle, a clear in the wait, an APB reset and three core resets in the wait");
        restart_pass(6);
        reset_strobe_results(3);
    endtask

    // ------------------------------------------------------------------------
    // Restart after a core reset
    // ------------------------------------------------------------------------
    // After a core reset's restart R, antenna 0's set is loaded before the
    // next strobe S and the other three sets only from S + 300. No set is in
    // progress at S + 280, so coef_ready bounds S from both sides as it
    // bounds R, high in S + 279 and low in S + 280, and the samples probe it
    // once more. coef_ready then stays low until the strobe that ends the
    // segment's frame 0, and the three sets land about 18 cycles before the
    // decision of the segment's first summed block.
    longint segment_strobe = -1;

    function automatic void add_sets_after_restart(input longint strobe);
        add_set(0, 0, 0, SET_WORDS - 1, 0, 0);
        for (int w = 0; w < SET_WORDS; w++) begin
            for (int a = 1; a < 4; a++) begin
                add_coef(a, w, a * SET_WORDS + w, strobe + 300, 0);
            end
        end
        segment_strobe = strobe;
    endfunction

    always @(posedge clk) begin : segment_admission
        if (segment_strobe >= 0 && rst_n) begin
            if (cycle == segment_strobe + 279) begin
                if (coef_position < SET_WORDS || coef_position > SET_WORDS) begin
                    fail($sformatf("restart strobe expected in cycle %0d: %0d coefficient words accepted by S + 279, expected the %0d of antenna 0",
                                   segment_strobe, coef_position, SET_WORDS));
                end
                if (coef_ready !== 1'b1) begin
                    fail($sformatf("restart strobe expected in cycle %0d after a core reset's restart: coef_ready %b in cycle S + 279, expected high",
                                   segment_strobe, coef_ready));
                end
            end
            if (cycle == segment_strobe + 280) begin
                if (coef_ready !== 1'b0) begin
                    fail($sformatf("restart strobe expected in cycle %0d after a core reset's restart: coef_ready %b in cycle S + 280, phase 280 of its frame",
                                   segment_strobe, coef_ready));
                end
                $display("INFO restart strobe in cycle %0d after a core reset's restart: coef_ready checked in S + 279 and S + 280",
                         segment_strobe);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Step processes
    // ------------------------------------------------------------------------
    // The longer steps shared by the runs each run in a process of their own,
    // and the task of the step's name hands over its arguments and waits, in
    // the same time step. Inlined at every call, as Verilator inlines tasks,
    // they made the run sequences too large for the compiler. A step is called
    // by one process at a time and never from within itself.
    bit step_power_up       = 1'b0;
    bit step_start_pass     = 1'b0;
    bit step_run_frames     = 1'b0;
    bit step_finish_pass    = 1'b0;
    bit step_check_counters = 1'b0;
    int power_up_kind;
    int run_frames_last;
    int counters_cleared;
    bit counters_exclude_cleared;

    initial forever begin : power_up_step
        wait (step_power_up);
        power_up_body(power_up_kind);
        step_power_up = 1'b0;
    end

    initial forever begin : start_pass_step
        wait (step_start_pass);
        start_pass_body();
        step_start_pass = 1'b0;
    end

    initial forever begin : run_frames_step
        wait (step_run_frames);
        run_frames_body(run_frames_last);
        step_run_frames = 1'b0;
    end

    initial forever begin : finish_pass_step
        wait (step_finish_pass);
        finish_pass_body();
        step_finish_pass = 1'b0;
    end

    initial forever begin : check_counters_step
        wait (step_check_counters);
        check_counters_body(counters_cleared, counters_exclude_cleared);
        step_check_counters = 1'b0;
    end

    task automatic power_up(input int short_kind);
        power_up_kind = short_kind;
        step_power_up = 1'b1;
        wait (!step_power_up);
    endtask

    task automatic start_pass();
        step_start_pass = 1'b1;
        wait (!step_start_pass);
    endtask

    task automatic run_frames(input int last_frame);
        run_frames_last = last_frame;
        step_run_frames = 1'b1;
        wait (!step_run_frames);
    endtask

    task automatic finish_pass();
        step_finish_pass = 1'b1;
        wait (!step_finish_pass);
    endtask

    task automatic check_counters(input int blocks_cleared, input bit exclude_cleared);
        counters_cleared = blocks_cleared;
        counters_exclude_cleared = exclude_cleared;
        step_check_counters = 1'b1;
        wait (!step_check_counters);
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------
    task automatic normal_run();
        power_up(0);
        if (test_name == "regs") begin
            regs_before_traffic();
        end
        start_pass();
        run_frames(frames);
        finish_pass();
        collect_latency();
        if (case_name == "coef") begin
            report_coef_sets();
        end
        check_counters(test_name == "regs" ? 5 : 0, test_name == "regs");
        if (test_name == "regs") begin
            regs_after_traffic();
        end
        if (case_name == "backpressure") begin
            queue_full_pass();
        end
    endtask

    task automatic core_reset_run(input int kind);
        power_up(kind);
        if (kind == RESET_CORE) begin
            ctrl_write_reset_sweep(RESET_CORE);
            scratch_write_reset_sweep(RESET_CORE);
        end

        // From a random start a clock-gated CTRL may keep its state until a reset
        // edge reaches it, so its value is not assumed before the sweep writes it.
        enable_off = 1'b0;
        noise(1'b1);
        wait_cycles(400);
        transfer_loop(kind, 1'b0, -2, -3);
        noise(1'b0);
        #(0.37 * clk_period);
        reset_pulse(kind);
        repeat (4) @(posedge pclk);

        start_pass();
        run_frames(3);
        reset_in_traffic(kind);

        start_pass();
        run_frames(frames);
        finish_pass();
        collect_latency();
        check_counters(0, 1'b0);
    endtask

    task automatic apb_reset_run();
        power_up(RESET_APB);
        transfer_loop(RESET_APB, 1'b0, -2, -3);
        ctrl_write_reset_sweep(RESET_APB);
        scratch_write_reset_sweep(RESET_APB);
        apb_write(REG_CTRL, 32'd0);
        start_pass();
        run_frames(frames);
        finish_pass();
        collect_latency();
        check_counters(0, 1'b0);
    endtask

    // Run sequences
    // Each sequence is a process of its own, started by the main process
    // through run_sequence, so that it compiles as a function of its own.
    // The reset runs stay in the main process, because their reset offset
    // is drawn from its seeded stream, and the simulator gives every process
    // a stream of its own.
    localparam int SEQ_NORMAL      = 1;
    localparam int SEQ_CORE_RESET  = 2;
    localparam int SEQ_BOTH_RESETS = 3;
    localparam int SEQ_APB_RESET   = 4;
    localparam int SEQ_ANTENNA_OFF = 5;
    localparam int SEQ_RESTART     = 6;
    localparam int SEQ_USERS       = 7;
    localparam int SEQ_LATENCY     = 8;
    localparam int SEQ_REGS        = 9;

    int run_sequence = 0;
    bit run_ended = 1'b0;

    initial begin : normal_sequence
        wait (run_sequence == SEQ_NORMAL);
        normal_run();
        run_ended = 1'b1;
    end

    initial begin : apb_reset_sequence
        wait (run_sequence == SEQ_APB_RESET);
        apb_reset_run();
        run_ended = 1'b1;
    end

    initial begin : antenna_off_sequence
        wait (run_sequence == SEQ_ANTENNA_OFF);
        antenna_off_run();
        run_ended = 1'b1;
    end

    initial begin : restart_sequence
        wait (run_sequence == SEQ_RESTART);
        restart_run();
        run_ended = 1'b1;
    end

    initial begin : users_sequence
        wait (run_sequence == SEQ_USERS);
        normal_run();
        buffer_run();
        run_ended = 1'b1;
    end

    initial begin : latency_sequence
        wait (run_sequence == SEQ_LATENCY);
        normal_run();
        deadline_bit_run();
        run_ended = 1'b1;
    end

    initial begin : regs_sequence
        wait (run_sequence == SEQ_REGS);
        // Sign-off takes at most twelve runs, so the user_off passes
        // follow the register run's own, from a power-up of their own.
        normal_run();
        test_name = "user_off";
        user_off_run();
        scratch_checks();
        run_ended = 1'b1;
    end

    initial begin : main
        int block_intervals;
        longint interval_sum;
        real block_cycles;
        logic [31:0] out_drop;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("period_ns=%f", clk_period)) begin
            clk_period = 8.68;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 11;
        end
        void'($urandom(seed));
        core_reset_ns = 12.0 * clk_period;
        if (core_reset_ns < 100.0) begin
            core_reset_ns = 100.0;
        end

        case (test_name)
            "workload", "latency", "users", "antenna", "backpressure", "coef", "antenna_off", "restart": case_name = test_name;
            "core_reset", "apb_reset", "both_resets", "regs": case_name = "workload";
            default: begin
                $display("ERROR unknown test %s", test_name);
                $display("BENCH FAIL");
                $fatal(1, "unknown test");
            end
        endcase
        no_coef_events = case_name != "coef" && case_name != "antenna_off";
        load_case();
        plan_antenna_off();
        $display("INFO test %s on case %s: %0d frames, clk %.3f ns, pclk %.1f ns", test_name, case_name, frames,
                 clk_period, PCLK_PERIOD);
        latency_max = 0;
        latency_blocks = 0;
        latency_skipped = 0;
        out_mismatches = 0;
        setup_done = 1'b1;

        case (test_name)
            "core_reset":  run_sequence = SEQ_CORE_RESET;
            "both_resets": run_sequence = SEQ_BOTH_RESETS;
            "apb_reset":   run_sequence = SEQ_APB_RESET;
            "antenna_off": run_sequence = SEQ_ANTENNA_OFF;
            "restart":     run_sequence = SEQ_RESTART;
            "users":       run_sequence = SEQ_USERS;
            "latency":     run_sequence = SEQ_LATENCY;
            "regs":        run_sequence = SEQ_REGS;
            default:       run_sequence = SEQ_NORMAL;
        endcase
        if (run_sequence == SEQ_CORE_RESET || run_sequence == SEQ_BOTH_RESETS) begin
            core_reset_run(run_sequence == SEQ_CORE_RESET ? RESET_CORE : RESET_BOTH);
        end else begin
            wait (run_ended);
        end

        print_registers();
        monitor_summary();

        // Figures
        if (latency_blocks == 0) begin
            fail("no block gave a latency figure");
        end
        $display("INFO block latency over %0d blocks, %0d left out because out_ready was held low by the bench",
                 latency_blocks, latency_skipped);
        $display("FIGURE block_latency %0d", latency_max);

        if (test_name == "workload") begin
            block_intervals = 0;
            interval_sum = 0;
            for (int b = 2; b < frames; b++) begin
                if (first_out_cycle[b] >= 0 && first_out_cycle[b - 1] >= 0) begin
                    interval_sum += first_out_cycle[b] - first_out_cycle[b - 1];
                    block_intervals++;
                end
            end
            if (block_intervals != frames - 2) begin
                fail($sformatf("block_cycles: %0d of %0d intervals measured", block_intervals, frames - 2));
                block_cycles = 0.0;
            end else begin
                block_cycles = real'(interval_sum) / block_intervals;
            end
            apb_read(REG_OUT_DROP, out_drop);
            if (out_drop !== 32'd0) begin
                fail($sformatf("OUT_DROP_COUNT %08h, no block may be dropped", out_drop));
            end
            if (block_cycles > 1920.0) begin
                fail($sformatf("block_cycles %.1f above 1920", block_cycles));
            end
            $display("INFO block_cycles over %0d intervals from block 1 to block %0d", block_intervals, frames - 1);
            if (block_cycles == $floor(block_cycles)) begin
                $display("FIGURE block_cycles %0d", longint'(block_cycles));
            end else begin
                $display("FIGURE block_cycles %.2f", block_cycles);
            end
        end

        if (errors != 0) begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "bench failed");
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
