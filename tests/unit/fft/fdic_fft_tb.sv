// ----------------------------------------------------------------------------
// fdic_fft_tb.sv
// Unit testbench for the forward and inverse FFT engines
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fdic_fft_tb;

    localparam int MAX_CASES = 64;
    localparam int WATCHDOG = 2000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    always #4.34 clk = ~clk;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    logic [31:0] in_words [0:MAX_CASES * 257];
    logic [31:0] fwd_words [0:MAX_CASES * 257 - 1];
    logic [31:0] inv_words [0:MAX_CASES * 257 - 1];

    // ------------------------------------------------------------------------
    // Bench access to the memories while the engines are idle
    // ------------------------------------------------------------------------
    logic        tb_wr_en = 1'b0;
    logic [7:0]  tb_wr_addr = '0;
    logic [31:0] tb_wr_data = '0;
    logic        tb_rd_en = 1'b0;
    logic [7:0]  tb_rd_addr = '0;

    logic        start = 1'b0;
    logic [14:0] in_peak = '0;
    logic [3:0]  in_exp = '0;

    // ------------------------------------------------------------------------
    // Forward engine, stage 0 from its own source memory
    // ------------------------------------------------------------------------
    logic        fwd_busy, fwd_done, fwd_rd_en, fwd_rd_stage0, fwd_wr_en;
    logic [3:0]  fwd_exp;
    logic [7:0]  fwd_rd_addr, fwd_wr_addr;
    logic [31:0] fwd_rd_data, fwd_wr_data, fwd_source_data, fwd_work_data;
    logic [1:0]  fwd_stage0_delay = '0;

    fdic_fft #(.INVERSE(0)) u_forward (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .start     (start),
        .in_peak   (in_peak),
        .in_exp    (in_exp),
        .busy      (fwd_busy),
        .done      (fwd_done),
        .exponent  (fwd_exp),
        .rd_en     (fwd_rd_en),
        .rd_addr   (fwd_rd_addr),
        .rd_stage0 (fwd_rd_stage0),
        .rd_data   (fwd_rd_data),
        .wr_en     (fwd_wr_en),
        .wr_addr   (fwd_wr_addr),
        .wr_data   (fwd_wr_data)
    );

    wire       src_rd_en   = fwd_rd_en & fwd_rd_stage0;
    wire       work_rd_en  = (fwd_rd_en & ~fwd_rd_stage0) | tb_rd_en;
    wire [7:0] work_rd_addr = tb_rd_en ? tb_rd_addr : fwd_rd_addr;

    fdic_sram_2p_256x32 u_fwd_source (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (tb_wr_en),
        .wr_addr (tb_wr_addr),
        .wr_data (tb_wr_data),
        .rd_en   (src_rd_en),
        .rd_addr (fwd_rd_addr),
        .rd_data (fwd_source_data)
    );

    fdic_sram_2p_256x32 u_fwd_work (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (fwd_wr_en),
        .wr_addr (fwd_wr_addr),
        .wr_data (fwd_wr_data),
        .rd_en   (work_rd_en),
        .rd_addr (work_rd_addr),
        .rd_data (fwd_work_data)
    );

    always @(posedge clk) fwd_stage0_delay <= {fwd_stage0_delay[0], fwd_rd_stage0};
    assign fwd_rd_data = fwd_stage0_delay[1] ? fwd_source_data : fwd_work_data;

    // ------------------------------------------------------------------------
    // Inverse engine, in place in one memory
    // ------------------------------------------------------------------------
    logic        inv_busy, inv_done, inv_rd_en, inv_rd_stage0, inv_wr_en;
    logic [3:0]  inv_exp;
    logic [7:0]  inv_rd_addr, inv_wr_addr;
    logic [31:0] inv_rd_data, inv_wr_data;

    fdic_fft #(.INVERSE(1)) u_inverse (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .start     (start),
        .in_peak   (in_peak),
        .in_exp    (in_exp),
        .busy      (inv_busy),
        .done      (inv_done),
        .exponent  (inv_exp),
        .rd_en     (inv_rd_en),
        .rd_addr   (inv_rd_addr),
        .rd_stage0 (inv_rd_stage0),
        .rd_data   (inv_rd_data),
        .wr_en     (inv_wr_en),
        .wr_addr   (inv_wr_addr),
        .wr_data   (inv_wr_data)
    );

    wire        inv_mem_wr_en   = inv_wr_en | tb_wr_en;
    wire [7:0]  inv_mem_wr_addr = tb_wr_en ? tb_wr_addr : inv_wr_addr;
    wire [31:0] inv_mem_wr_data = tb_wr_en ? tb_wr_data : inv_wr_data;
    wire        inv_mem_rd_en   = inv_rd_en | tb_rd_en;
    wire [7:0]  inv_mem_rd_addr = tb_rd_en ? tb_rd_addr : inv_rd_addr;

    fdic_sram_2p_256x32 u_inv_work (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (inv_mem_wr_en),
        .wr_addr (inv_mem_wr_addr),
        .wr_data (inv_mem_wr_data),
        .rd_en   (inv_mem_rd_en),
        .rd_addr (inv_mem_rd_addr),
        .rd_data (inv_rd_data)
    );

    // ------------------------------------------------------------------------
    // No address read and written in one cycle, on any memory
    // ------------------------------------------------------------------------
    int collisions = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(tb_wr_en && src_rd_en && tb_wr_addr == fwd_rd_addr))
                else begin collisions++; $error("source memory: address %0d read and written", fwd_rd_addr); end
            assert (!(fwd_wr_en && work_rd_en && fwd_wr_addr == work_rd_addr))
                else begin collisions++; $error("forward memory: address %0d read and written", work_rd_addr); end
            assert (!(inv_mem_wr_en && inv_mem_rd_en && inv_mem_wr_addr == inv_mem_rd_addr))
                else begin collisions++; $error("inverse memory: address %0d read and written", inv_mem_rd_addr); end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence checkers
    // ------------------------------------------------------------------------
    int fwd_errors, fwd_cycles, fwd_first, fwd_slack;
    int inv_errors, inv_cycles, inv_first, inv_slack;

    fdic_fft_check #(.NAME("forward")) u_fwd_check (
        .clk (clk), .rst_n (rst_n), .start (start), .busy (fwd_busy), .done (fwd_done),
        .rd_en (fwd_rd_en), .rd_addr (fwd_rd_addr), .rd_stage0 (fwd_rd_stage0),
        .wr_en (fwd_wr_en), .wr_addr (fwd_wr_addr),
        .errors (fwd_errors), .last_cycles (fwd_cycles), .first_read (fwd_first), .read_slack (fwd_slack)
    );

    fdic_fft_check #(.NAME("inverse")) u_inv_check (
        .clk (clk), .rst_n (rst_n), .start (start), .busy (inv_busy), .done (inv_done),
        .rd_en (inv_rd_en), .rd_addr (inv_rd_addr), .rd_stage0 (inv_rd_stage0),
        .wr_en (inv_wr_en), .wr_addr (inv_wr_addr),
        .errors (inv_errors), .last_cycles (inv_cycles), .first_read (inv_first), .read_slack (inv_slack)
    );

    // ------------------------------------------------------------------------
    // Stimulus and result check
    // ------------------------------------------------------------------------
    int mismatches = 0;
    int failures = 0;
    int run_cycles = 0;
    string vectors;

    task automatic load_case(input int index);
        for (int i = 0; i < 256; i++) begin
            @(posedge clk);
            tb_wr_en   <= 1'b1;
            tb_wr_addr <= i[7:0];
            tb_wr_data <= in_words[1 + index * 257 + 1 + i];
        end
        @(posedge clk);
        tb_wr_en <= 1'b0;
    endtask

    // Outputs are looked at on the falling edge, clear of the registers' updates
    task automatic run_case(input int index, input bit second_start);
        int waited;
        @(posedge clk);
        start   <= 1'b1;
        in_peak <= in_words[1 + index * 257][14:0];
        in_exp  <= in_words[1 + index * 257][19:16];
        @(posedge clk);
        start <= 1'b0;
        waited = 0;
        do begin
            @(negedge clk);
            waited++;
            if (second_start) start <= (waited == 500);
            if (waited > WATCHDOG) begin
                $display("ERROR case %0d: no done within %0d cycles", index, WATCHDOG);
                failures++;
                break;
            end
        end while (fwd_busy || inv_busy);
        start <= 1'b0;
        repeat (2) @(posedge clk);
    endtask

    // Read data is sampled mid-cycle, two cycles after the read
    logic [1:0]  tb_rd_pipe = '0;
    logic [7:0]  tb_rd_addr_pipe [0:1];
    logic [31:0] fwd_got [0:255];
    logic [31:0] inv_got [0:255];
    int          captured = 0;

    always @(posedge clk) begin
        tb_rd_pipe         <= {tb_rd_pipe[0], tb_rd_en};
        tb_rd_addr_pipe[0] <= tb_rd_addr;
        tb_rd_addr_pipe[1] <= tb_rd_addr_pipe[0];
    end

    always @(negedge clk) begin
        if (tb_rd_pipe[1]) begin
            fwd_got[tb_rd_addr_pipe[1]] <= fwd_work_data;
            inv_got[tb_rd_addr_pipe[1]] <= inv_rd_data;
            captured <= captured + 1;
        end
    end

    task automatic unload_case(input int index);
        for (int i = 0; i < 256; i++) begin
            @(posedge clk);
            tb_rd_en   <= 1'b1;
            tb_rd_addr <= i[7:0];
        end
        @(posedge clk);
        tb_rd_en <= 1'b0;
        repeat (3) @(posedge clk);

        if (captured != 256 * (index + 1)) begin
            failures++;
            $display("ERROR case %0d: %0d words read back in all", index, captured);
        end
        if (fwd_cycles != run_cycles || inv_cycles != run_cycles) begin
            failures++;
            $display("ERROR case %0d: start to done %0d and %0d cycles, not %0d", index, fwd_cycles, inv_cycles, run_cycles);
        end
        if (fwd_exp !== fwd_words[index * 257][3:0]) begin
            mismatches++;
            $display("ERROR case %0d forward: exponent %0d, expected %0d", index, fwd_exp, fwd_words[index * 257][3:0]);
        end
        if (inv_exp !== inv_words[index * 257][3:0]) begin
            mismatches++;
            $display("ERROR case %0d inverse: exponent %0d, expected %0d", index, inv_exp, inv_words[index * 257][3:0]);
        end
        for (int i = 0; i < 256; i++) begin
            if (fwd_got[i] !== fwd_words[index * 257 + 1 + i]) begin
                mismatches++;
                if (mismatches <= 20) $display("ERROR case %0d forward: word %0d is %h, expected %h", index, i, fwd_got[i], fwd_words[index * 257 + 1 + i]);
            end
            if (inv_got[i] !== inv_words[index * 257 + 1 + i]) begin
                mismatches++;
                if (mismatches <= 20) $display("ERROR case %0d inverse: word %0d is %h, expected %h", index, i, inv_got[i], inv_words[index * 257 + 1 + i]);
            end
        end
    endtask

    initial begin
        int cases;
        if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/fft/unit/vectors";
        in_words[0] = 32'hffffffff;
        $readmemh({vectors, "/in.hex"}, in_words);
        $readmemh({vectors, "/forward.hex"}, fwd_words);
        $readmemh({vectors, "/inverse.hex"}, inv_words);
        cases = in_words[0];
        if (cases < 1 || cases > MAX_CASES) $fatal(1, "no vectors in %s", vectors);

        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);

        // Deliberate collision, to see the assertion fire
        if ($test$plusargs("collide")) begin
            @(posedge clk);
            tb_wr_en <= 1'b1;
            tb_rd_en <= 1'b1;
            tb_wr_addr <= 8'd5;
            tb_rd_addr <= 8'd5;
            @(posedge clk);
            tb_wr_en <= 1'b0;
            tb_rd_en <= 1'b0;
        end

        for (int c = 0; c < cases; c++) begin
            load_case(c);
            run_case(c, c == 2);
            if (c == 0) run_cycles = fwd_cycles;
            unload_case(c);
            if (c == 0) begin
                $display("forward: start to done %0d cycles, first read at start+%0d, stage-0 deadline slack %0d cycles",
                         fwd_cycles, fwd_first, fwd_slack);
                $display("inverse: start to done %0d cycles, first read at start+%0d, stage-0 deadline slack %0d cycles",
                         inv_cycles, inv_first, inv_slack);
            end
        end

        $display("%0d cases, %0d word mismatches, %0d sequence errors, %0d collisions",
                 cases, mismatches, fwd_errors + inv_errors + failures, collisions);
        if (mismatches == 0 && fwd_errors == 0 && inv_errors == 0 && failures == 0 && collisions == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "FFT unit bench failed");
        end
    end

endmodule
