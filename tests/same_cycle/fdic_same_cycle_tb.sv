// ----------------------------------------------------------------------------
// fdic_same_cycle_tb.sv
// Testbench of register writes in the cycle of an event
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fdic_same_cycle_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam logic [11:0] REG_CTRL      = 12'h004;
    localparam logic [11:0] REG_STATUS    = 12'h008;
    localparam logic [11:0] REG_BLOCKS    = 12'h010;
    localparam logic [11:0] REG_USR_DROP  = 12'h014;
    localparam logic [11:0] REG_USR_LATE  = 12'h018;
    localparam logic [11:0] REG_EXCLUDE   = 12'h020;
    localparam logic [11:0] REG_USER_CTRL = 12'h028;

    localparam int  SPACING       = 15;
    localparam int  FRAME_CYCLES  = 128 * SPACING;
    localparam int  SET_WORDS     = 768;
    localparam int  SETS          = 4;
    localparam int  MAX_WORDS     = 8192;
    localparam int  MAX_BLOCKS    = 16;
    localparam real PCLK_PERIOD   = 25.0;
    localparam real PCLK_PHASE    = 3.3;

    // Antenna port to partition pins, for samples and the frame strobe
    localparam int INPUT_DEPTH = 3;

    // Phases at the partition pins
    localparam int MAC_EARLY     = 1067;
    localparam int DEADLINE      = 1260;
    localparam int HOLD_END      = 540;
    localparam int MAC_TO_OUTPUT = 1722;
    localparam int LAST_PAIR     = 560;
    localparam int LAST_PAIR_GAP = 30;
    localparam int STREAM_PHASE  = 1300;

    localparam int LATENCY_LIMIT = 2500;

    // A write is captured at 0.4 of a clk period after a clk edge, so the
    // synchronizer never sees the request toggle near its setup window.
    localparam real CAPTURE_POINT = 0.4;

    // The counter_clear run clears one counter per frame from frame 1 on,
    // since frame 0 sums no partition.
    localparam int SWEEP_FRAMES = 6;
    localparam int CLEAR_FRAMES = SWEEP_FRAMES + 1;

    // The hold_clear run's frame k
    localparam int HOLD_FRAME   = 2;
    localparam int HOLD_USER    = 2;
    localparam int HOLD_STREAM  = 1100;
    localparam int HOLD_SET     = 1500;
    localparam int HOLD_OFFER   = 1642;
    localparam int HOLD_FRAMES  = HOLD_FRAME + 3;

    // ------------------------------------------------------------------------
    // Design ports
    // ------------------------------------------------------------------------
    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;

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
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (9'd0),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    string  test_name;
    real    clk_period = 8.68;
    bit     setup_done = 1'b0;
    int     errors = 0;
    longint cycle = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 40) begin
            $display("ERROR at cycle %0d: %s", cycle, message);
        end
        if (errors == 40) begin
            $display("ERROR further errors are counted but not printed");
        end
    endfunction

    // ------------------------------------------------------------------------
    // Clocks and cycle count
    // ------------------------------------------------------------------------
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

    // Time of the last clk edge and the cycle that it began
    realtime edge_time = 0.0;
    longint  edge_cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        edge_time = $realtime;
        edge_cycle = cycle + 1;
    end

    task automatic wait_until(input longint target);
        while (cycle < target) begin
            @(posedge clk);
        end
    endtask

    // Watchdog, a fifth over the longer run
    localparam int WATCHDOG = (SETS * SET_WORDS + (CLEAR_FRAMES + 1) * FRAME_CYCLES + MAC_TO_OUTPUT + 2000) * 6 / 5;

    initial begin
        wait (setup_done);
        #(WATCHDOG * clk_period);
        $display("ERROR watchdog expired after %0d cycles", WATCHDOG);
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

    // ------------------------------------------------------------------------
    // Frame timing
    // ------------------------------------------------------------------------
    // Sample i is on the antenna pins in cycle start_cycle + 15i + 1, and the
    // strobe of frame f reaches the partition pins INPUT_DEPTH cycles after
    // the frame's last sample. Phases count from that strobe.
    longint start_cycle = 0;

    function automatic longint pins(input int frame, input int phase);
        return start_cycle + longint'(FRAME_CYCLES) * frame + (FRAME_CYCLES - SPACING) + phase + 1 + INPUT_DEPTH;
    endfunction

    function automatic string pins_phase(input longint when);
        longint since;
        since = when - pins(0, 0) + 2 * longint'(FRAME_CYCLES);
        return $sformatf("frame %0d phase %0d", since / FRAME_CYCLES - 2, since % FRAME_CYCLES);
    endfunction

    // ------------------------------------------------------------------------
    // Antenna driver
    // ------------------------------------------------------------------------
    bit     ant_run = 1'b0;
    int     ant_index = 0;
    int     ant_end = 0;
    longint ant_next = 0;

    always @(posedge clk) begin
        if (ant_run && cycle >= ant_next && ant_index < ant_end) begin
            for (int a = 0; a < 4; a++) begin
                ant_data[a] <= {12'(ant_index * 173 + a * 59), 12'(ant_index * 91 - a * 211)};
            end
            ant_valid <= 4'hF;
            ant_index <= ant_index + 1;
            ant_next <= ant_next + SPACING;
        end else begin
            ant_valid <= 4'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Spectrum words
    // ------------------------------------------------------------------------
    // Each word is offered from its cycle at the pins. An exact word must be
    // on the pins in that cycle, and every word is offered as soon as the
    // one before it has been taken.
    int     word_count = 0;
    int     usr_position = 0;
    bit     usr_run = 1'b0;
    int     word_user  [0:MAX_WORDS-1];
    int     word_pair  [0:MAX_WORDS-1];
    int     word_block [0:MAX_WORDS-1];
    bit     word_exact [0:MAX_WORDS-1];
    longint offer_at   [0:MAX_WORDS-1];
    longint offered_at [0:MAX_WORDS-1];
    longint accept_at  [0:MAX_WORDS-1];

    // The word that the hold_clear run watches, -1 for none
    int watched = -1;

    function automatic int add_word(input int block, input int user, input int pair, input longint offer,
                                    input bit exact);
        int index;
        index = word_count;
        if (index >= MAX_WORDS) begin
            $display("ERROR more than %0d spectrum words", MAX_WORDS);
            $display("BENCH FAIL");
            $fatal(1, "word list full");
        end
        word_block[index] = block;
        word_user[index]  = user;
        word_pair[index]  = pair;
        word_exact[index] = exact;
        offer_at[index]   = offer;
        offered_at[index] = -1;
        accept_at[index]  = -1;
        word_count = index + 1;
        return index;
    endfunction

    // Pairs 0 to 126 of every user from phase 1,300 of the frame before, as
    // fast as the port takes them, and pair 127 of user u at phase 560 + 30u
    function automatic void add_block(input int block);
        int unused;
        for (int p = 0; p < 127; p++) begin
            for (int u = 0; u < 4; u++) begin
                unused = add_word(block, u, p, pins(block - 1, STREAM_PHASE), 1'b0);
            end
        end
        for (int u = 0; u < 4; u++) begin
            unused = add_word(block, u, 127, pins(block, LAST_PAIR + LAST_PAIR_GAP * u), 1'b0);
        end
    endfunction

    always @(posedge clk) begin : usr_driver
        bit free;
        int position;
        free = !usr_valid;
        if (usr_valid && usr_ready) begin
            free = 1'b1;
            accept_at[usr_position] = cycle;
            if (usr_position == watched) begin
                check_watched(cycle);
            end
            usr_position = usr_position + 1;
        end
        position = usr_position;
        if (usr_run && free && position < word_count && cycle + 1 >= offer_at[position]) begin
            if (word_exact[position] && cycle + 1 != offer_at[position]) begin
                fail($sformatf("word %0d (user %0d pair %0d) offered in %s, after its cycle %s", position,
                               word_user[position], word_pair[position], pins_phase(cycle + 1),
                               pins_phase(offer_at[position])));
            end
            offered_at[position] = cycle + 1;
            usr_valid <= 1'b1;
            usr_user  <= 2'(word_user[position]);
            usr_pair  <= 7'(word_pair[position]);
            usr_data  <= {8'(word_block[position]), 8'(word_user[position]), 8'(word_pair[position]), 24'h5A0C3E};
        end else if (free) begin
            usr_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient driver, sets 0 to 3 in turn
    // ------------------------------------------------------------------------
    bit coef_run = 1'b0;
    int coef_position = 0;

    always @(posedge clk) begin : coef_driver
        int position;
        position = coef_position;
        if (coef_valid && coef_ready) begin
            position = position + 1;
            coef_position <= position;
        end
        if (coef_run && position < SETS * SET_WORDS) begin
            coef_valid <= 1'b1;
            coef_ant   <= 2'(position / SET_WORDS);
            coef_addr  <= 10'(position % SET_WORDS);
            coef_data  <= {16'(position * 7), 16'(position * 13), 16'(16'h4000 - position), 16'(position * 3)};
        end else begin
            coef_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------------
    int     out_count = 0;
    longint first_out [0:MAX_BLOCKS-1];

    always @(posedge clk) begin : out_monitor
        if (rst_n && out_valid === 1'b1 && out_ready) begin
            if (out_count % 128 == 0 && out_count / 128 < MAX_BLOCKS) begin
                first_out[out_count / 128] = cycle;
            end
            out_count = out_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------
    // Every transfer runs in this process, and apb_access hands over its
    // arguments and waits, so that the transfer is compiled once. The setup
    // phase starts at a falling pclk edge, clear of the capturing edge.
    bit          apb_busy = 1'b0;
    bit          apb_req_write = 1'b0;
    logic [11:0] apb_req_address = 12'd0;
    logic [31:0] apb_req_wdata = 32'd0;
    logic [31:0] apb_req_rdata = 32'd0;
    longint      apb_capture_cycle = 0;
    realtime     apb_capture_time = 0.0;

    initial begin : apb_master
        int waited;
        forever begin
            wait (apb_busy);
            @(negedge pclk);
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_paddr   = apb_req_address;
            apb_pwrite  = apb_req_write;
            apb_pwdata  = apb_req_wdata;
            @(posedge pclk);
            apb_capture_cycle = cycle;
            apb_capture_time  = $realtime;
            apb_penable <= 1'b1;
            waited = 0;
            do begin
                @(posedge pclk);
                waited++;
            end while (apb_pready !== 1'b1 && waited < 100);
            apb_req_rdata = apb_prdata;
            if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
                fail($sformatf("APB %s %03h: pready %b pslverr %b after %0d pclk cycles",
                               apb_req_write ? "write" : "read", apb_req_address, apb_pready, apb_pslverr, waited));
            end
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
            #1;
            apb_busy = 1'b0;
        end
    end

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
        apb_req_write   = write;
        apb_req_address = address;
        apb_req_wdata   = wdata;
        apb_busy        = 1'b1;
        wait (!apb_busy);
        rdata = apb_req_rdata;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] unused;
        apb_access(1'b1, address, wdata, unused);
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        apb_access(1'b0, address, 32'd0, value);
        if (value !== expected) begin
            fail($sformatf("%s reads %08h, expected %08h", what, value, expected));
        end
    endtask

    // ------------------------------------------------------------------------
    // Write in a chosen access cycle
    // ------------------------------------------------------------------------
    // The core performs an access in the cycle that begins at the third clk
    // edge after the capturing pclk edge. One low phase of pclk is stretched
    // so that a rising edge falls at CAPTURE_POINT into cycle target - 3, and
    // the setup phase starts one pclk period before it. The call must come
    // 20 cycles or more ahead of the target.
    task automatic write_in_cycle(input logic [11:0] address, input logic [31:0] wdata, input longint target,
                                  input string what);
        realtime wanted;
        realtime rise;
        real     slip;
        logic [31:0] unused;
        @(posedge pclk);
        #0.1;
        rise = $realtime - 0.1;
        wanted = edge_time + real'(target - 3 - edge_cycle) * clk_period + CAPTURE_POINT * clk_period;
        if (wanted - rise < 3.0 * PCLK_PERIOD) begin
            fail($sformatf("%s: called %.1f ns before its capturing edge, too late for cycle %0d", what,
                           wanted - rise, target));
        end
        slip = wanted - rise - PCLK_PERIOD;
        slip = slip - PCLK_PERIOD * $floor(slip / PCLK_PERIOD);
        pclk_slip = slip;
        do begin
            @(posedge pclk);
        end while ($realtime < wanted - PCLK_PERIOD - 0.5);
        #1;
        apb_access(1'b1, address, wdata, unused);
        if (apb_capture_cycle + 3 != target || apb_capture_time - wanted > 0.01 || wanted - apb_capture_time > 0.01) begin
            fail($sformatf("%s: captured at %.3f ns in cycle %0d, not at %.3f ns in cycle %0d", what,
                           apb_capture_time, apb_capture_cycle, wanted, target - 3));
        end
    endtask

    // ------------------------------------------------------------------------
    // Steps shared by the runs
    // ------------------------------------------------------------------------
    // Power-up with both resets, then sets 0 to 3 while the canceller is disabled
    task automatic power_up_and_load();
        longint deadline;
        #0.5;
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (20) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (6) @(posedge pclk);

        coef_run = 1'b1;
        deadline = cycle + SETS * SET_WORDS + 2000;
        while (coef_position < SETS * SET_WORDS && cycle < deadline) begin
            @(posedge clk);
        end
        if (coef_position != SETS * SET_WORDS) begin
            fail($sformatf("coefficient sets: %0d of %0d words accepted", coef_position, SETS * SET_WORDS));
        end
        coef_run = 1'b0;
    endtask

    // CTRL write that sets CTRL.enable, after which the samples start 40
    // cycles on, well after the restart strobe
    task automatic enable(input logic [31:0] value, input int frames);
        apb_write(REG_CTRL, value);
        @(posedge clk);
        start_cycle = cycle + 40;
        ant_next = start_cycle;
        ant_end = frames * 128;
        ant_run = 1'b1;
    endtask

    // MAC start of a block from its first sample
    task automatic check_mac(input int block, input int phase);
        longint mac;
        if (first_out[block] < 0) begin
            fail($sformatf("block %0d: no first sample", block));
        end else begin
            mac = first_out[block] - MAC_TO_OUTPUT;
            if (mac != pins(block, phase)) begin
                fail($sformatf("block %0d: MAC start at %s from its first sample, expected phase %0d", block,
                               pins_phase(mac), phase));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Counter clear run
    // ------------------------------------------------------------------------
    // A MAC whose mac_start is at the partition pins in cycle m is counted
    // by BLOCK_COUNT and EXCLUDE_COUNT in cycle m - 1, and a counter cleared
    // in that cycle must read 1 afterwards. Each frame clears one of them
    // with its access cycle in m - 2, m - 1 or m, and reads it back before
    // the next MAC.
    task automatic clear_and_read(input logic [11:0] address, input string name, input logic [31:0] counted,
                                  input int frame, input int ahead);
        longint target;
        string  what;
        target = pins(frame, MAC_EARLY) - ahead;
        what = $sformatf("%s cleared in cycle %s of frame %0d", name, ahead == 0 ? "m" : $sformatf("m - %0d", ahead),
                         frame);
        wait_until(target - 30);
        write_in_cycle(address, 32'd0, target, what);
        expect_register(address, ahead == 0 ? 32'd0 : counted, what);
        $display("INFO %s, access cycle at %s", what, pins_phase(target));
    endtask

    task automatic counter_clear_run();
        power_up_and_load();
        apb_write(REG_CTRL, 32'h0000_0080);
        enable(32'h0000_0081, CLEAR_FRAMES);
        expect_register(REG_CTRL, 32'h0000_0081, "CTRL after the enable");
        for (int f = 0; f <= SWEEP_FRAMES; f++) begin
            add_block(f);
        end
        usr_run = 1'b1;

        // Partition 3 is left out of every MAC
        for (int f = 1; f <= SWEEP_FRAMES; f++) begin
            if (f <= 3) begin
                clear_and_read(REG_BLOCKS, "BLOCK_COUNT", 32'd1, f, 3 - f);
            end else begin
                clear_and_read(REG_EXCLUDE, "EXCLUDE_COUNT", 32'h0100_0000, f, 6 - f);
            end
        end

        // The MAC starts that the sweep assumed
        wait_until(pins(SWEEP_FRAMES, MAC_EARLY) + MAC_TO_OUTPUT + 200);
        for (int b = 0; b <= SWEEP_FRAMES; b++) begin
            check_mac(b, MAC_EARLY);
        end
        $display("INFO MAC starts of blocks 0 to %0d checked at phase %0d from their first samples", SWEEP_FRAMES,
                 MAC_EARLY);
    endtask

    // ------------------------------------------------------------------------
    // Hold clear run
    // ------------------------------------------------------------------------
    // User 2 sends pairs 0 to 126 of its next block after frame 2's MAC,
    // USER_CTRL.user_off[2] is set at phase 1,500, and the user's pair-127
    // word is first offered at phase 1,642, in the access cycle of the write
    // that clears the bit. The hold's exception and the discard read the bit
    // after that write, so the word waits for phase 540 of frame 3 and is
    // written. No other user sends a word for frame 3, whose MAC then starts
    // at the deadline with user 2 alone.
    longint hold_end_cycle = 0;

    function automatic void check_watched(input longint taken);
        if (taken < hold_end_cycle) begin
            fail($sformatf("pair 127 of user %0d, first offered in %s with the USER_CTRL write that clears its bit, taken in %s, inside the pair-127 hold that lasts to phase %0d of frame %0d",
                           HOLD_USER, pins_phase(offered_at[watched]), pins_phase(taken), HOLD_END - 1,
                           HOLD_FRAME + 1));
        end else if (taken != hold_end_cycle) begin
            fail($sformatf("pair 127 of user %0d taken in %s, expected at phase %0d of frame %0d when the hold ends",
                           HOLD_USER, pins_phase(taken), HOLD_END, HOLD_FRAME + 1));
        end
    endfunction

    task automatic hold_clear_run();
        logic [31:0] status;
        logic [3:0]  taken [0:HOLD_FRAME+1];
        longint      last_word;
        longint      latency;
        int          latency_max;
        int          latency_block;
        int          unused;
        string       line;

        power_up_and_load();
        enable(32'h0000_0001, HOLD_FRAMES);

        for (int f = 0; f <= HOLD_FRAME; f++) begin
            add_block(f);
        end
        for (int p = 0; p < 127; p++) begin
            unused = add_word(HOLD_FRAME + 1, HOLD_USER, p, pins(HOLD_FRAME, HOLD_STREAM), 1'b0);
        end
        watched = add_word(HOLD_FRAME + 1, HOLD_USER, 127, pins(HOLD_FRAME, HOLD_OFFER), 1'b1);
        hold_end_cycle = pins(HOLD_FRAME + 1, HOLD_END);
        usr_run = 1'b1;

        // STATUS after each MAC: users taken and the deadline bit
        for (int f = 0; f <= HOLD_FRAME; f++) begin
            wait_until(pins(f, 1100));
            apb_access(1'b0, REG_STATUS, 32'd0, status);
            taken[f] = status[7:4];
            if (status[7:4] !== 4'hF || status[16] !== 1'b0) begin
                fail($sformatf("STATUS after the MAC of frame %0d reads %08h, expected users 1111 and bit 16 at 0", f,
                               status));
            end
        end

        wait_until(pins(HOLD_FRAME, HOLD_SET) - 30);
        write_in_cycle(REG_USER_CTRL, 32'h0000_0040, pins(HOLD_FRAME, HOLD_SET), "USER_CTRL 40 at phase 1500");
        wait_until(pins(HOLD_FRAME, HOLD_OFFER) - 30);
        write_in_cycle(REG_USER_CTRL, 32'h0000_0000, pins(HOLD_FRAME, HOLD_OFFER), "USER_CTRL 00 at phase 1642");
        expect_register(REG_USER_CTRL, 32'd0, "USER_CTRL after the clearing write");
        if (offered_at[watched] != pins(HOLD_FRAME, HOLD_OFFER)) begin
            fail($sformatf("pair 127 of user %0d first offered in %s, not in the access cycle %s", HOLD_USER,
                           offered_at[watched] < 0 ? "no cycle" : pins_phase(offered_at[watched]),
                           pins_phase(pins(HOLD_FRAME, HOLD_OFFER))));
        end
        $display("INFO USER_CTRL cleared in %s, with pair 127 of user %0d first offered in that cycle",
                 pins_phase(pins(HOLD_FRAME, HOLD_OFFER)), HOLD_USER);

        wait_until(pins(HOLD_FRAME + 1, 1300));
        apb_access(1'b0, REG_STATUS, 32'd0, status);
        taken[HOLD_FRAME + 1] = status[7:4];
        if (status[7:4] !== 4'(1 << HOLD_USER) || status[16] !== 1'b1) begin
            fail($sformatf("STATUS after the MAC of frame %0d reads %08h, expected user %0d alone and bit 16 at 1",
                           HOLD_FRAME + 1, status, HOLD_USER));
        end
        expect_register(REG_USR_DROP, 32'd0, "USR_DROP_COUNT");
        expect_register(REG_USR_LATE, 32'd0, "USR_LATE_COUNT");

        wait_until(pins(HOLD_FRAME + 1, DEADLINE) + MAC_TO_OUTPUT + 200);
        if (accept_at[watched] < 0) begin
            fail($sformatf("pair 127 of user %0d never taken", HOLD_USER));
        end
        for (int b = 0; b <= HOLD_FRAME; b++) begin
            check_mac(b, MAC_EARLY);
        end
        check_mac(HOLD_FRAME + 1, DEADLINE);

        // Latency, from the last word of the block's taken users to its first sample
        line = "";
        latency_max = -1;
        latency_block = -1;
        for (int b = 0; b <= HOLD_FRAME + 1; b++) begin
            last_word = -1;
            for (int i = 0; i < word_count; i++) begin
                if (word_block[i] == b && taken[b][word_user[i]] && accept_at[i] > last_word) begin
                    last_word = accept_at[i];
                end
            end
            if (last_word < 0 || first_out[b] < 0) begin
                fail($sformatf("block %0d: latency not measured", b));
                continue;
            end
            latency = first_out[b] - last_word;
            line = {line, $sformatf(" %0d:%0d", b, latency)};
            if (latency > LATENCY_LIMIT) begin
                fail($sformatf("block %0d: latency %0d cycles from its last word in %s, above %0d", b, latency,
                               pins_phase(last_word), LATENCY_LIMIT));
            end
            if (latency > latency_max) begin
                latency_max = int'(latency);
                latency_block = b;
            end
        end
        $display("INFO latency by block (block:cycles from the last user word to the first sample):%s", line);
        $display("INFO largest block latency %0d cycles, block %0d", latency_max, latency_block);
        $display("FIGURE block_latency %0d", latency_max);
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------
    initial begin : main
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "counter_clear";
        end
        if (!$value$plusargs("period_ns=%f", clk_period)) begin
            clk_period = 8.68;
        end
        if (test_name != "counter_clear" && test_name != "hold_clear") begin
            $display("ERROR unknown test %s", test_name);
            $display("BENCH FAIL");
            $fatal(1, "unknown test");
        end
        for (int b = 0; b < MAX_BLOCKS; b++) begin
            first_out[b] = -1;
        end
        $display("INFO test %s: samples every %0d cycles, clk %.3f ns, pclk %.1f ns", test_name, SPACING, clk_period,
                 PCLK_PERIOD);
        setup_done = 1'b1;

        if (test_name == "hold_clear") begin
            hold_clear_run();
        end else begin
            counter_clear_run();
        end

        if (errors != 0) begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "bench failed");
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
