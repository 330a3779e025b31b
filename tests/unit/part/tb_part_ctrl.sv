// ----------------------------------------------------------------------------
// tb_part_ctrl.sv
// Partition control unit testbench with a scripted engine
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_part_ctrl;

    reg clk = 1'b0;
    always #4.34 clk = ~clk;

    reg        rst_n;
    reg        frame;
    reg        window_ok;
    reg [14:0] window_peak;
    reg        fft_busy;
    reg        fft_done_pulse;
    reg [3:0]  fft_exponent;
    reg        fft_rd_en;
    reg [7:0]  fft_rd_addr;
    reg        fft_rd_stage0;
    reg        fft_wr_en;
    reg [7:0]  fft_wr_addr;
    reg [31:0] fft_wr_data;
    reg        y_rd_en;
    reg [7:0]  y_rd_addr;
    reg [23:0] sample_rd_data;

    wire        fft_start;
    wire [14:0] fft_in_peak;
    wire [31:0] fft_rd_data;
    wire        sample_rd_en;
    wire [7:0]  sample_rd_index;
    wire [31:0] y_rd_data;
    wire        fft_done;
    wire        frame_ok;
    wire [3:0]  fft_exp;

    fdic_part_ctrl u_ctrl (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .frame           (frame),
        .window_ok       (window_ok),
        .window_peak     (window_peak),
        .fft_start       (fft_start),
        .fft_in_peak     (fft_in_peak),
        .fft_busy        (fft_busy),
        .fft_done_pulse  (fft_done_pulse),
        .fft_exponent    (fft_exponent),
        .fft_rd_en       (fft_rd_en),
        .fft_rd_addr     (fft_rd_addr),
        .fft_rd_stage0   (fft_rd_stage0),
        .fft_rd_data     (fft_rd_data),
        .fft_wr_en       (fft_wr_en),
        .fft_wr_addr     (fft_wr_addr),
        .fft_wr_data     (fft_wr_data),
        .sample_rd_en    (sample_rd_en),
        .sample_rd_index (sample_rd_index),
        .sample_rd_data  (sample_rd_data),
        .y_rd_en         (y_rd_en),
        .y_rd_addr       (y_rd_addr),
        .y_rd_data       (y_rd_data),
        .fft_done        (fft_done),
        .frame_ok        (frame_ok),
        .fft_exp         (fft_exp)
    );

    integer errors = 0;
    integer checks = 0;
    integer corrupt = 0;

    function automatic [23:0] sample_of(input [7:0] index);
        sample_of = {index, 8'h5a, ~index} ^ 24'h813c07;
    endfunction

    function automatic [31:0] word_of(input [7:0] addr);
        word_of = {addr, ~addr, addr ^ 8'h3c, 8'h99};
    endfunction

    task automatic expect_bit(input string what, input got, input want);
        checks = checks + 1;
        if (got !== want) begin
            $error("%s: %0b, expected %0b", what, got, want);
            errors = errors + 1;
        end
    endtask

    // Sample memory stand-in: read data two cycles after the read
    reg [7:0] sample_pipe [0:1];
    reg [1:0] sample_valid_pipe;

    always @(posedge clk) begin
        sample_valid_pipe <= {sample_valid_pipe[0], sample_rd_en};
        sample_pipe[0]    <= sample_rd_index;
        sample_pipe[1]    <= sample_pipe[0];
        if (sample_valid_pipe[0]) begin
            sample_rd_data <= sample_of(sample_pipe[0]);
        end
    end

    // Read data checker, two cycles after each engine or Y read
    reg [7:0] read_addr_pipe  [0:1];
    reg [1:0] read_kind_pipe  [0:1];

    always @(posedge clk) begin
        read_kind_pipe[0] <= fft_rd_en ? (fft_rd_stage0 ? 2'd1 : 2'd2) : (y_rd_en ? 2'd3 : 2'd0);
        read_addr_pipe[0] <= fft_rd_en ? fft_rd_addr : y_rd_addr;
        read_kind_pipe[1] <= read_kind_pipe[0];
        read_addr_pipe[1] <= read_addr_pipe[0];
    end

    always @(negedge clk) begin
        reg [23:0] sample;
        sample = sample_of(read_addr_pipe[1]) ^ 24'(corrupt);
        if (rst_n && read_kind_pipe[1] != 2'd0) begin
            checks = checks + 1;
            case (read_kind_pipe[1])
                2'd1: begin
                    if (fft_rd_data !== {sample[23:12], 4'h0, sample[11:0], 4'h0}) begin
                        $error("stage-0 read %0d: %08x", read_addr_pipe[1], fft_rd_data);
                        errors = errors + 1;
                    end
                end
                2'd2: begin
                    if (fft_rd_data !== word_of(read_addr_pipe[1])) begin
                        $error("transform read %0d: %08x, expected %08x", read_addr_pipe[1], fft_rd_data, word_of(read_addr_pipe[1]));
                        errors = errors + 1;
                    end
                end
                default: begin
                    if (y_rd_data !== word_of(read_addr_pipe[1])) begin
                        $error("Y read %0d: %08x, expected %08x", read_addr_pipe[1], y_rd_data, word_of(read_addr_pipe[1]));
                        errors = errors + 1;
                    end
                end
            endcase
        end
        if (rst_n && fft_rd_en) begin
            expect_bit("sample read routing", sample_rd_en, fft_rd_stage0);
            expect_bit("transform read routing", u_ctrl.transform_rd_en, !fft_rd_stage0);
            checks = checks + 1;
            if (fft_rd_stage0 && sample_rd_index !== fft_rd_addr) begin
                $error("sample index %0d for engine address %0d", sample_rd_index, fft_rd_addr);
                errors = errors + 1;
            end
        end
    end

    task automatic strobe(input ok, input [14:0] peak);
        @(posedge clk) #1;
        frame       <= 1'b1;
        window_ok   <= ok;
        window_peak <= peak;
        @(posedge clk) #1;
        frame       <= 1'b0;
        window_ok   <= 1'bx;
        window_peak <= 15'bx;
        @(negedge clk);
        expect_bit("start after strobe", fft_start, 1'b1);
        expect_bit("frame_ok", frame_ok, ok);
        expect_bit("fft_done cleared", fft_done, 1'b0);
        checks = checks + 1;
        if (fft_in_peak !== peak) begin
            $error("in_peak %04x, expected %04x", fft_in_peak, peak);
            errors = errors + 1;
        end
    endtask

    task automatic finish_engine(input [3:0] exponent);
        @(posedge clk) #1;
        fft_busy       <= 1'b0;
        fft_done_pulse <= 1'b1;
        fft_exponent   <= exponent;
        @(posedge clk) #1;
        fft_done_pulse <= 1'b0;
        fft_exponent   <= 4'bx;
    endtask

    initial begin
        integer i;
        void'($value$plusargs("corrupt=%h", corrupt));
        rst_n = 1'b0;
        frame = 1'b0;
        window_ok = 1'b0;
        window_peak = 15'd0;
        fft_busy = 1'b0;
        fft_done_pulse = 1'b0;
        fft_exponent = 4'd0;
        fft_rd_en = 1'b0;
        fft_rd_addr = 8'd0;
        fft_rd_stage0 = 1'b0;
        fft_wr_en = 1'b0;
        fft_wr_addr = 8'd0;
        fft_wr_data = 32'd0;
        y_rd_en = 1'b0;
        y_rd_addr = 8'd0;
        sample_rd_data = 24'd0;
        sample_valid_pipe = 2'b00;
        read_kind_pipe[0] = 2'd0;
        read_kind_pipe[1] = 2'd0;
        repeat (3) @(posedge clk) #1;
        rst_n <= 1'b1;
        @(negedge clk);
        expect_bit("fft_done after reset", fft_done, 1'b0);
        expect_bit("frame_ok after reset", frame_ok, 1'b0);

        // A transform of a good window
        strobe(1'b1, 15'h2b4d);
        @(posedge clk) #1;
        fft_busy <= 1'b1;

        // Stage 0 reads the samples, then writes the transform memory
        for (i = 0; i < 256; i = i + 1) begin
            @(posedge clk) #1;
            fft_rd_en     <= 1'b1;
            fft_rd_stage0 <= 1'b1;
            fft_rd_addr   <= 8'(i);
            fft_wr_en     <= 1'b1;
            fft_wr_addr   <= 8'(255 - i);
            fft_wr_data   <= word_of(8'(255 - i));
        end
        @(posedge clk) #1;
        fft_wr_en <= 1'b0;

        // Stage-0 and transform reads mixed cycle by cycle
        for (i = 0; i < 512; i = i + 1) begin
            @(posedge clk) #1;
            fft_rd_en     <= (i % 5 != 4);
            fft_rd_stage0 <= (i % 3 == 0);
            fft_rd_addr   <= 8'(i * 7);
        end
        @(posedge clk) #1;
        fft_rd_en     <= 1'b0;
        fft_rd_stage0 <= 1'b0;
        finish_engine(4'd6);
        @(negedge clk);
        expect_bit("fft_done after done", fft_done, 1'b1);
        checks = checks + 1;
        if (fft_exp !== 4'd6) begin
            $error("fft_exp %0d, expected 6", fft_exp);
            errors = errors + 1;
        end

        // MAC reads of Y
        for (i = 0; i < 256; i = i + 1) begin
            @(posedge clk) #1;
            y_rd_en   <= (i % 2 == 0);
            y_rd_addr <= 8'(i * 13);
        end
        @(posedge clk) #1;
        y_rd_en <= 1'b0;
        repeat (3) @(posedge clk) #1;

        // A strobe that finds the engine busy: its done is ignored
        fft_busy <= 1'b1;
        strobe(1'b0, 15'h0011);
        repeat (5) @(posedge clk) #1;
        finish_engine(4'd2);
        @(negedge clk);
        expect_bit("fft_done after a stale done", fft_done, 1'b0);
        checks = checks + 1;
        if (fft_exp !== 4'd6) begin
            $error("fft_exp changed by a stale done: %0d", fft_exp);
            errors = errors + 1;
        end

        // The next strobe runs normally
        strobe(1'b1, 15'h7fff);
        @(posedge clk) #1;
        fft_busy <= 1'b1;
        repeat (20) @(posedge clk) #1;
        finish_engine(4'd8);
        @(negedge clk);
        expect_bit("fft_done after done", fft_done, 1'b1);
        checks = checks + 1;
        if (fft_exp !== 4'd8) begin
            $error("fft_exp %0d, expected 8", fft_exp);
            errors = errors + 1;
        end
        strobe(1'b0, 15'h0000);
        @(negedge clk);
        expect_bit("fft_done low at the next strobe", fft_done, 1'b0);

        if (errors != 0) begin
            $fatal(1, "tb_part_ctrl: FAIL, %0d errors", errors);
        end
        $display("tb_part_ctrl: PASS, %0d checks", checks);
        $finish;
    end

endmodule
