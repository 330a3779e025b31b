// ----------------------------------------------------------------------------
// fdic_nominal_tb.sv
// Testbench of the 16-cycle sample spacing
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fdic_nominal_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam logic [11:0] REG_CTRL      = 12'h004;
    localparam logic [11:0] REG_STATUS    = 12'h008;
    localparam logic [11:0] REG_BLOCKS    = 12'h010;
    localparam logic [11:0] REG_USR_DROP  = 12'h014;
    localparam logic [11:0] REG_USR_LATE  = 12'h018;
    localparam logic [11:0] REG_EXCLUDE   = 12'h020;
    localparam logic [11:0] REG_OUT_DROP  = 12'h024;
    localparam logic [11:0] REG_USER_CTRL = 12'h028;

    localparam int     NOMINAL_SPACING = 16;
    localparam int     FRAMES          = 10;
    localparam int     SET_WORDS       = 768;
    localparam int     SETS            = 4;
    localparam int     MAX_WORDS       = 8192;
    localparam longint MAC_TO_OUTPUT   = 1722;
    localparam int     STATUS_PHASE    = 1400;
    localparam real    PCLK_PERIOD     = 25.0;
    localparam real    PCLK_PHASE      = 3.3;

    // Antenna port to partition pins, as for the frame strobe
    localparam int INPUT_DEPTH = 3;

    // The case stores model cycles with this added
    localparam longint BIAS = 4096;

    // The late_partition run sends frame 3 with its samples 4 cycles apart
    // (+late_spacing), against the interface's rule, so that its strobe finds
    // every FFT engine still busy with frame 2's window.
    localparam int LATE_FRAME   = 3;
    localparam int LATE_FRAMES  = 5;

    // Frame 2 has no MAC, so the MAC of frame 3 sends the third block
    localparam int LATE_OUTPUT_BLOCK = LATE_FRAME - 1;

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
    // Run settings and case data
    // ------------------------------------------------------------------------
    string  test_name;
    string  case_dir;
    real    clk_period = 8.138;
    int     case_spacing = NOMINAL_SPACING;
    int     spacing;
    int     late_spacing = 4;
    int     latency_limit = 2500;
    int     stall_cycles = 0;
    bit     jitter = 1'b0;
    int     frame_cycles;
    bit     setup_done = 1'b0;
    int     errors = 0;
    longint cycle = 0;

    // One bit wider than the data, so lines that the file did not fill keep the top bit
    logic [96:0] ant_mem    [0:FRAMES*128-1];
    logic [48:0] usr_mem    [0:FRAMES*512-1];
    logic [64:0] coef_mem   [0:SETS*SET_WORDS-1];
    logic [24:0] exp_mem    [0:FRAMES*128-1];
    logic [16:0] blocks_mem [0:FRAMES-1];
    logic [64:0] words_mem  [0:MAX_WORDS-1];
    logic [16:0] macs_mem   [0:FRAMES-1];
    logic [16:0] counts_mem [0:1];
    int          word_count;

    function automatic void fail(string message);
        errors++;
        if (errors <= 40) begin
            $display("ERROR at cycle %0d: %s", cycle, message);
        end
        if (errors == 40) begin
            $display("ERROR further errors are counted but not printed");
        end
    endfunction

    task automatic load_case();
        int ant_lines, usr_lines, coef_lines, exp_lines, block_lines, mac_lines, count_lines;
        for (int i = 0; i < FRAMES * 128; i++) begin
            ant_mem[i] = {1'b1, 96'd0};
            exp_mem[i] = {1'b1, 24'd0};
        end
        for (int i = 0; i < FRAMES * 512; i++) usr_mem[i] = {1'b1, 48'd0};
        for (int i = 0; i < SETS * SET_WORDS; i++) coef_mem[i] = {1'b1, 64'd0};
        for (int i = 0; i < FRAMES; i++) blocks_mem[i] = {1'b1, 16'd0};
        for (int i = 0; i < FRAMES; i++) macs_mem[i] = {1'b1, 16'd0};
        for (int i = 0; i < MAX_WORDS; i++) words_mem[i] = {1'b1, 64'd0};
        for (int i = 0; i < 2; i++) counts_mem[i] = {1'b1, 16'd0};
        $readmemh({case_dir, "/ant.hex"}, ant_mem);
        $readmemh({case_dir, "/usr.hex"}, usr_mem);
        $readmemh({case_dir, "/coef.hex"}, coef_mem);
        $readmemh({case_dir, "/exp.hex"}, exp_mem);
        $readmemh({case_dir, "/blocks.hex"}, blocks_mem);
        $readmemh({case_dir, "/words.hex"}, words_mem);
        $readmemh({case_dir, "/macs.hex"}, macs_mem);
        $readmemh({case_dir, "/counts.hex"}, counts_mem);

        ant_lines = 0;
        for (int i = 0; i < FRAMES * 128; i++) if (ant_mem[i][96] === 1'b0) ant_lines++;
        usr_lines = 0;
        for (int i = 0; i < FRAMES * 512; i++) if (usr_mem[i][48] === 1'b0) usr_lines++;
        coef_lines = 0;
        for (int i = 0; i < SETS * SET_WORDS; i++) if (coef_mem[i][64] === 1'b0) coef_lines++;
        exp_lines = 0;
        for (int i = 0; i < FRAMES * 128; i++) if (exp_mem[i][24] === 1'b0) exp_lines++;
        block_lines = 0;
        mac_lines = 0;
        for (int i = 0; i < FRAMES; i++) begin
            if (blocks_mem[i][16] === 1'b0) block_lines++;
            if (macs_mem[i][16] === 1'b0) mac_lines++;
        end
        count_lines = 0;
        for (int i = 0; i < 2; i++) if (counts_mem[i][16] === 1'b0) count_lines++;
        word_count = 0;
        for (int i = 0; i < MAX_WORDS; i++) if (words_mem[i][64] === 1'b0) word_count++;

        if (ant_lines != FRAMES * 128 || usr_lines != FRAMES * 512 || coef_lines != SETS * SET_WORDS
            || exp_lines != FRAMES * 128 || block_lines != FRAMES || mac_lines != FRAMES || count_lines != 2
            || word_count == 0 || word_count == MAX_WORDS) begin
            $display("ERROR case %s: lines read ant %0d usr %0d coef %0d exp %0d blocks %0d macs %0d counts %0d words %0d",
                     case_dir, ant_lines, usr_lines, coef_lines, exp_lines, block_lines, mac_lines, count_lines,
                     word_count);
            $display("BENCH FAIL");
            $fatal(1, "case data missing or incomplete");
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks and cycle count
    // ------------------------------------------------------------------------
    initial begin
        wait (setup_done);
        forever begin
            #(clk_period / 2.0) clk = ~clk;
        end
    end

    initial begin
        wait (setup_done);
        #(PCLK_PHASE);
        forever begin
            #(PCLK_PERIOD / 2.0) pclk = ~pclk;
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

    // Watchdog, a fifth over the frames and the sets
    int watchdog;

    initial begin
        wait (setup_done);
        watchdog = (FRAMES * 128 * spacing + SETS * SET_WORDS + 4000) * 6 / 5;
        #(watchdog * clk_period);
        $display("ERROR watchdog expired after %0d cycles", watchdog);
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

    // ------------------------------------------------------------------------
    // Frame timing
    // ------------------------------------------------------------------------
    // The driver puts sample i on the pins in cycle start_cycle + spacing i + 1,
    // and the strobe of frame f reaches the partitions INPUT_DEPTH cycles after
    // the frame's last sample. The model counts cycles from the strobe of
    // frame 0.
    longint start_cycle;

    function automatic longint pins(input int frame, input int phase);
        return start_cycle + longint'(frame_cycles) * frame + (frame_cycles - spacing) + phase + 1 + INPUT_DEPTH;
    endfunction

    function automatic longint from_model(input logic [19:0] biased);
        return pins(0, 0) + longint'(biased) - BIAS;
    endfunction

    function automatic string pins_phase(input longint when);
        longint since;
        since = when - pins(0, 0) + 2 * longint'(frame_cycles);
        return $sformatf("frame %0d phase %0d", since / frame_cycles - 2, since % frame_cycles);
    endfunction

    // ------------------------------------------------------------------------
    // Antenna driver
    // ------------------------------------------------------------------------
    bit     ant_run = 1'b0;
    int     ant_index = 0;
    int     ant_end = FRAMES * 128;
    longint ant_next;

    // Cycle of each frame's strobe at the partition pins
    longint strobe_at [0:FRAMES-1];

    // With +jitter the samples of each frame come one cycle sooner in its
    // first half and one cycle later in its second, so the strobes keep
    // their cycles.
    function automatic int gap_before(input int index);
        if (test_name == "late_partition" && index / 128 == LATE_FRAME) begin
            return late_spacing;
        end
        if (jitter && index % 128 >= 1 && index % 128 <= 63) begin
            return spacing - 1;
        end
        if (jitter && index % 128 >= 64 && index % 128 <= 126) begin
            return spacing + 1;
        end
        return spacing;
    endfunction

    always @(posedge clk) begin
        if (ant_run && cycle >= ant_next && ant_index < ant_end) begin
            for (int a = 0; a < 4; a++) begin
                ant_data[a] <= ant_mem[ant_index][24*a +: 24];
            end
            ant_valid <= 4'hF;
            if (ant_index % 128 == 127) begin
                strobe_at[ant_index / 128] <= cycle + 1 + INPUT_DEPTH;
            end
            ant_index <= ant_index + 1;
            ant_next <= ant_next + gap_before(ant_index + 1);
        end else begin
            ant_valid <= 4'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Spectrum words, each offered from the model's cycle
    // ------------------------------------------------------------------------
    bit     usr_run = 1'b0;
    int     usr_position = 0;
    longint usr_offered = 0;
    longint usr_time_of   [0:MAX_WORDS-1];
    longint usr_accept_of [0:MAX_WORDS-1];

    function automatic int word_block(input int index);
        return int'(words_mem[index][63:59]);
    endfunction

    function automatic int word_user(input int index);
        return int'(words_mem[index][58:57]);
    endfunction

    function automatic int word_pair(input int index);
        return int'(words_mem[index][56:50]);
    endfunction

    function automatic int word_pace(input int index);
        return int'(words_mem[index][44:43]);
    endfunction

    always @(posedge clk) begin : usr_driver
        bit free;
        int position;
        free = !usr_valid;
        if (usr_valid && usr_ready) begin
            free = 1'b1;
            usr_accept_of[usr_position] = cycle;
            usr_position = usr_position + 1;
        end
        position = usr_position;
        if (usr_run && free && position < word_count && cycle >= usr_time_of[position]
            && cycle + 1 >= usr_offered + word_pace(position)) begin
            usr_offered = cycle + 1;
            usr_valid <= 1'b1;
            usr_user  <= 2'(word_user(position));
            usr_pair  <= 7'(word_pair(position));
            usr_data  <= usr_mem[(int'(words_mem[position][49:45]) * 4 + word_user(position)) * 128
                                 + word_pair(position)][47:0];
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
            coef_data  <= coef_mem[position][63:0];
        end else begin
            coef_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------------
    bit     out_check = 1'b0;
    int     out_count = 0;
    int     mismatches = 0;
    longint first_out_cycle [0:FRAMES-1];
    logic [23:0] late_block [0:127];

    always @(posedge clk) begin : out_monitor
        int index;
        if (rst_n && out_valid === 1'b1 && out_ready) begin
            index = out_count;
            if (index >= FRAMES * 128) begin
                fail($sformatf("output sample %0d beyond the %0d expected", index, FRAMES * 128));
            end else begin
                if (index / 128 == LATE_OUTPUT_BLOCK) begin
                    late_block[index % 128] = out_data;
                end
                if (out_check && out_data !== exp_mem[index][23:0]) begin
                    mismatches++;
                    if (mismatches <= 8) begin
                        fail($sformatf("block %0d sample %0d: out_data %06h, expected %06h",
                                       index / 128, index % 128, out_data, exp_mem[index][23:0]));
                    end
                end
                if (index % 128 == 0) begin
                    first_out_cycle[index / 128] = cycle;
                end
            end
            out_count = index + 1;
        end
    end

    // out_ready stays high unless +stall holds it low from block 3's first sample
    longint stall_end = -1;

    always @(posedge clk) begin : out_stall
        if (stall_cycles > 0 && stall_end < 0 && out_count >= 3 * 128) begin
            stall_end = cycle + stall_cycles;
            $display("INFO out_ready held low from cycle %0d for %0d cycles", cycle, stall_cycles);
        end
        out_ready <= stall_end < 0 || cycle >= stall_end;
    end

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
        int waited;
        @(posedge pclk);
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_paddr   <= address;
        apb_pwrite  <= write;
        apb_pwdata  <= wdata;
        @(posedge pclk);
        apb_penable <= 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (apb_pready !== 1'b1 && waited < 100);
        rdata = apb_prdata;
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
            fail($sformatf("APB %s %03h: pready %b pslverr %b after %0d pclk cycles", write ? "write" : "read",
                           address, apb_pready, apb_pslverr, waited));
        end
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                   input string what);
        logic [31:0] value;
        apb_access(1'b0, address, 32'd0, value);
        if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value,
                           expected, mask));
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks of one block
    // ------------------------------------------------------------------------
    // STATUS of the block's MAC, read after m and long before the next MAC
    task automatic check_status(input int block);
        logic [16:0] expected;
        logic [15:0] entry;
        entry = blocks_mem[block][15:0];
        expected = {macs_mem[block][14], 4'hF, block == 0 ? 4'h0 : 4'hF, entry[7:4], entry[11:8]};
        expect_register(REG_STATUS, 32'h0001_FFFF, {15'd0, expected}, $sformatf("STATUS after MAC %0d", block));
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
        repeat (4) @(posedge pclk);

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

    // CTRL.enable, after which the samples start 40 cycles on
    task automatic enable();
        logic [31:0] unused;
        apb_access(1'b1, REG_CTRL, 32'd1, unused);
        @(posedge clk);
        start_cycle = cycle + 40;
        ant_next = start_cycle;
    endtask

    // ------------------------------------------------------------------------
    // Nominal run
    // ------------------------------------------------------------------------
    // Sustained traffic at the case's spacing with out_ready high. Every
    // output sample, word acceptance and MAC start is compared with the
    // model, and the block time and the largest latency are measured.
    task automatic nominal_run();
        longint mac;
        longint last_word;
        longint latency;
        longint latency_max;
        longint interval_sum;
        int     intervals;
        int     late_words;
        int     latency_block;
        string  line;
        logic [3:0] taken;

        power_up_and_load();
        enable();
        for (int i = 0; i < word_count; i++) begin
            usr_time_of[i] = from_model(words_mem[i][39:20]) - 1;
        end
        ant_run = 1'b1;
        usr_run = 1'b1;
        out_check = 1'b1;

        for (int b = 0; b < FRAMES; b++) begin
            wait_until(pins(b, STATUS_PHASE));
            check_status(b);
        end

        wait_until(pins(FRAMES - 1, int'(MAC_TO_OUTPUT) + 1600));
        if (out_count != FRAMES * 128) begin
            fail($sformatf("%0d of %0d output samples arrived", out_count, FRAMES * 128));
        end
        if (mismatches != 0) begin
            fail($sformatf("%0d output samples differ from exp.hex", mismatches));
        end

        // Acceptance of every word in the model's cycle
        late_words = 0;
        for (int i = 0; i < word_count; i++) begin
            if (usr_accept_of[i] != from_model(words_mem[i][19:0])) begin
                late_words++;
                if (late_words <= 8) begin
                    fail($sformatf("word %0d (block %0d user %0d pair %0d) taken in %s, the model takes it in %s", i,
                                   word_block(i), word_user(i), word_pair(i),
                                   usr_accept_of[i] < 0 ? "no cycle" : pins_phase(usr_accept_of[i]),
                                   pins_phase(from_model(words_mem[i][19:0]))));
                end
            end
        end
        $display("INFO %0d of %0d words taken in the model's cycle", word_count - late_words, word_count);

        // MAC start of every block against the model, from its first sample
        line = "";
        for (int b = 0; b < FRAMES; b++) begin
            if (first_out_cycle[b] < 0) begin
                fail($sformatf("block %0d: no first sample", b));
                continue;
            end
            mac = first_out_cycle[b] - MAC_TO_OUTPUT;
            if (mac != pins(b, int'(macs_mem[b][10:0]))) begin
                fail($sformatf("block %0d: MAC start at phase %0d from its first sample, the model gives phase %0d",
                               b, mac - pins(b, 0), macs_mem[b][10:0]));
            end
            line = {line, $sformatf(" %0d:%0d", b, mac - pins(b, 0))};
        end
        $display("INFO MAC start phases by block (block:phase):%s", line);

        // Latency, from the last word of the block's taken users to its first sample
        line = "";
        latency_max = -1;
        latency_block = -1;
        for (int b = 0; b < FRAMES; b++) begin
            taken = blocks_mem[b][7:4];
            last_word = -1;
            for (int i = 0; i < word_count; i++) begin
                if (word_block(i) == b && taken[word_user(i)] && usr_accept_of[i] > last_word) begin
                    last_word = usr_accept_of[i];
                end
            end
            if (last_word < 0 || first_out_cycle[b] < 0) begin
                fail($sformatf("block %0d: latency not measured", b));
                continue;
            end
            latency = first_out_cycle[b] - last_word;
            line = {line, $sformatf(" %0d:%0d", b, latency)};
            if (latency > latency_max) begin
                latency_max = latency;
                latency_block = b;
            end
        end
        $display("INFO latency by block (block:cycles from the last user word to the first sample):%s", line);
        if (latency_max > latency_limit) begin
            fail($sformatf("largest block latency %0d cycles, above %0d", latency_max, latency_limit));
        end

        // Block time, the mean interval between first samples from block 1 on
        interval_sum = 0;
        intervals = 0;
        for (int b = 2; b < FRAMES; b++) begin
            if (first_out_cycle[b] >= 0 && first_out_cycle[b - 1] >= 0) begin
                interval_sum += first_out_cycle[b] - first_out_cycle[b - 1];
                intervals++;
            end
        end
        if (intervals != FRAMES - 2) begin
            fail($sformatf("block time: %0d of %0d intervals measured", intervals, FRAMES - 2));
        end else if (interval_sum != longint'(128 * case_spacing) * intervals) begin
            fail($sformatf("block time %.2f cycles over %0d intervals, expected %0d", real'(interval_sum) / intervals,
                           intervals, 128 * case_spacing));
        end

        // Counters: no block dropped and every word as the model counts it
        expect_register(REG_BLOCKS, 32'h0000_FFFF, FRAMES, "BLOCK_COUNT");
        expect_register(REG_OUT_DROP, 32'hFFFF_FFFF, 32'd0, "OUT_DROP_COUNT");
        expect_register(REG_USR_DROP, 32'h0000_FFFF, {16'd0, counts_mem[0][15:0]}, "USR_DROP_COUNT");
        expect_register(REG_USR_LATE, 32'h0000_FFFF, {16'd0, counts_mem[1][15:0]}, "USR_LATE_COUNT");
        expect_register(REG_EXCLUDE, 32'hFFFF_FFFF, 32'h0101_0101, "EXCLUDE_COUNT");

        $display("INFO block time %.2f cycles over %0d intervals from block 1 to block %0d",
                 intervals == 0 ? 0.0 : real'(interval_sum) / intervals, intervals, FRAMES - 1);
        $display("INFO largest block latency %0d cycles, block %0d", latency_max, latency_block);
    endtask

    // ------------------------------------------------------------------------
    // Late partition run
    // ------------------------------------------------------------------------
    // Every user is off, so no MAC waits for a user. Frame 3's strobe comes
    // 512 cycles after frame 2's, while every engine still runs, so no
    // partition raises fft_done in frame 3. Frame 2 then has no MAC, and the
    // MAC of frame 3 starts at the deadline with no partition summed and
    // STATUS[16] at 1. Frame 4 is back at the nominal spacing.
    task automatic late_partition_run();
        logic [31:0] unused;
        logic [31:0] status;
        longint      mac;
        string       line;
        logic [16:0] expected [0:LATE_FRAMES-1];
        int          phase    [0:LATE_FRAMES-1];
        int          output_block;
        int          zero_samples;

        // STATUS[16:0] and MAC phase by frame, -1 for the frame without a MAC
        expected = '{17'h0_F000, 17'h0_FF0F, 17'h0_FF0F, 17'h1_FF00, 17'h0_FF0F};
        phase    = '{1067, 1067, -1, 1260, 1067};

        power_up_and_load();
        apb_access(1'b1, REG_USER_CTRL, 32'h0000_00F0, unused);
        enable();
        ant_end = LATE_FRAMES * 128;
        ant_run = 1'b1;

        for (int f = 0; f < LATE_FRAMES; f++) begin
            wait (ant_index > 128 * f + 127);
            @(posedge clk);
            wait_until(strobe_at[f] + STATUS_PHASE);
            if (phase[f] >= 0) begin
                apb_access(1'b0, REG_STATUS, 32'd0, status);
                $display("INFO STATUS after the MAC of frame %0d: %08h", f, status);
                if (status[16:0] !== expected[f]) begin
                    fail($sformatf("STATUS after the MAC of frame %0d reads %08h, expected %05h in [16:0]", f, status,
                                   expected[f]));
                end
            end
        end
        $display("INFO strobes %0d cycles apart from frame 2 to frame 3", strobe_at[LATE_FRAME] - strobe_at[LATE_FRAME - 1]);
        wait_until(strobe_at[LATE_FRAMES - 1] + int'(MAC_TO_OUTPUT) + 1600);

        // The blocks leave in MAC order, and the late MAC's block is all zeros
        line = "";
        output_block = 0;
        for (int f = 0; f < LATE_FRAMES; f++) begin
            if (phase[f] < 0) begin
                continue;
            end
            if (first_out_cycle[output_block] < 0) begin
                fail($sformatf("output block %0d (frame %0d): no first sample", output_block, f));
            end else begin
                mac = first_out_cycle[output_block] - MAC_TO_OUTPUT;
                if (mac != strobe_at[f] + phase[f]) begin
                    fail($sformatf("frame %0d: MAC start at phase %0d from its first sample, expected %0d", f,
                                   mac - strobe_at[f], phase[f]));
                end
                line = {line, $sformatf(" %0d:%0d", f, mac - strobe_at[f])};
            end
            output_block++;
        end
        $display("INFO MAC start phases by frame (frame:phase):%s", line);
        zero_samples = 0;
        for (int i = 0; i < 128; i++) if (late_block[i] === 24'd0) zero_samples++;
        if (zero_samples != 128 || out_count != output_block * 128) begin
            fail($sformatf("%0d samples sent, late block with %0d of 128 samples zero", out_count, zero_samples));
        end
        expect_register(REG_BLOCKS, 32'h0000_FFFF, output_block, "BLOCK_COUNT");
        expect_register(REG_EXCLUDE, 32'hFFFF_FFFF, 32'h0202_0202, "EXCLUDE_COUNT");
        expect_register(REG_OUT_DROP, 32'hFFFF_FFFF, 32'd0, "OUT_DROP_COUNT");
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------
    initial begin : main
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "nominal";
        end
        if (!$value$plusargs("case_dir=%s", case_dir)) begin
            case_dir = "tests/cases/nominal_rate";
        end
        if (!$value$plusargs("period_ns=%f", clk_period)) begin
            clk_period = 8.138;
        end
        if (!$value$plusargs("case_spacing=%d", case_spacing)) begin
            case_spacing = NOMINAL_SPACING;
        end
        if (!$value$plusargs("spacing=%d", spacing)) begin
            spacing = case_spacing;
        end
        if (!$value$plusargs("late_spacing=%d", late_spacing)) begin
            late_spacing = 4;
        end
        if (!$value$plusargs("latency_limit=%d", latency_limit)) begin
            latency_limit = 2500;
        end
        if (!$value$plusargs("stall=%d", stall_cycles)) begin
            stall_cycles = 0;
        end
        jitter = $test$plusargs("jitter");
        if (test_name != "nominal" && test_name != "late_partition") begin
            $display("ERROR unknown test %s", test_name);
            $display("BENCH FAIL");
            $fatal(1, "unknown test");
        end
        frame_cycles = 128 * spacing;
        load_case();
        for (int b = 0; b < FRAMES; b++) begin
            first_out_cycle[b] = -1;
            strobe_at[b] = -1;
        end
        for (int i = 0; i < MAX_WORDS; i++) usr_accept_of[i] = -1;
        $display("INFO test %s on %s: %0d spectrum words, samples every %0d cycles%s, clk %.3f ns",
                 test_name, case_dir, word_count, spacing, jitter ? " (one less, then one more)" : "", clk_period);
        setup_done = 1'b1;

        if (test_name == "late_partition") begin
            late_partition_run();
        end else begin
            nominal_run();
        end

        if (errors != 0) begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "bench failed");
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
