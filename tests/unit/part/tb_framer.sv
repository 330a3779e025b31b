// ----------------------------------------------------------------------------
// tb_framer.sv
// Framer unit testbench against model vectors
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_framer;

    localparam STIM_MAX   = 40000;
    localparam EXPECT_MAX = 8000;

    reg clk = 1'b0;
    always #4.34 clk = ~clk;

    reg        rst_n;
    reg [23:0] sample_data;
    reg        sample_valid;
    reg        frame;
    reg        rd_en;
    reg [7:0]  rd_index;

    wire        window_ok;
    wire [14:0] window_peak;
    wire [23:0] rd_data;

    fdic_framer u_framer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .sample_data  (sample_data),
        .sample_valid (sample_valid),
        .frame        (frame),
        .window_ok    (window_ok),
        .window_peak  (window_peak),
        .rd_en        (rd_en),
        .rd_index     (rd_index),
        .rd_data      (rd_data)
    );

    reg [25:0] stim [0:STIM_MAX-1];
    reg [40:0] expect_mem [0:EXPECT_MAX-1];

    string  vec_dir;
    integer errors = 0;
    integer checks = 0;
    integer strobes = 0;
    integer corrupt = 0;

    initial begin
        integer cycles;
        integer c;
        integer e;
        integer read_next;
        integer due [0:2];
        if (!$value$plusargs("vec=%s", vec_dir)) begin
            $fatal(1, "no +vec=DIR");
        end
        void'($value$plusargs("corrupt=%h", corrupt));
        for (c = 0; c < STIM_MAX; c = c + 1) begin
            stim[c] = 26'h3ffffff;
        end
        for (c = 0; c < EXPECT_MAX; c = c + 1) begin
            expect_mem[c] = {41{1'b1}};
        end
        $readmemh({vec_dir, "/framer_stim.hex"}, stim);
        $readmemh({vec_dir, "/framer_expect.hex"}, expect_mem);
        cycles = 0;
        while (cycles < STIM_MAX && stim[cycles] !== 26'h3ffffff) begin
            cycles = cycles + 1;
        end
        if (cycles < 1000) begin
            $fatal(1, "stimulus file too short");
        end

        rst_n = 1'b0;
        sample_data = 24'd0;
        sample_valid = 1'b0;
        frame = 1'b0;
        rd_en = 1'b0;
        rd_index = 8'd0;
        repeat (3) @(posedge clk) #1;
        rst_n <= 1'b1;
        @(posedge clk) #1;

        e = 0;
        read_next = 256;
        due[0] = 0;
        due[1] = 0;
        due[2] = 0;
        for (c = 0; c < cycles + 3; c = c + 1) begin
            @(posedge clk) #1;
            if (c < cycles) begin
                sample_valid <= stim[c][25];
                frame        <= stim[c][24];
                sample_data  <= stim[c][23:0];
            end else begin
                sample_valid <= 1'b0;
                frame        <= 1'b0;
            end
            rd_en    <= (read_next < 256);
            rd_index <= 8'(read_next);
            due[2] = due[1];
            due[1] = due[0];
            due[0] = (read_next < 256);
            if (read_next < 256) begin
                read_next = read_next + 1;
            end
            @(negedge clk);
            if (due[2]) begin
                checks = checks + 1;
                if (rd_data !== (expect_mem[e][23:0] ^ corrupt[23:0]) || expect_mem[e][40]) begin
                    $error("read %0d: data %06x, expected %06x", e, rd_data, expect_mem[e][23:0]);
                    errors = errors + 1;
                end
                e = e + 1;
            end
            if (c < cycles && stim[c][24]) begin
                strobes = strobes + 1;
                checks = checks + 1;
                if (!expect_mem[e][40] || window_ok !== expect_mem[e][16] || window_peak !== expect_mem[e][14:0]) begin
                    $error("strobe %0d: ok %0d peak %04x, expected ok %0d peak %04x", strobes, window_ok, window_peak, expect_mem[e][16], expect_mem[e][14:0]);
                    errors = errors + 1;
                end
                e = e + 1;
                read_next = 0;
            end
        end

        if (expect_mem[e] !== {41{1'b1}} || e < 1000) begin
            $error("expected values left unchecked from %0d", e);
            errors = errors + 1;
        end
        if (errors != 0) begin
            $fatal(1, "tb_framer: FAIL, %0d errors", errors);
        end
        $display("tb_framer: PASS, %0d strobes, %0d checks", strobes, checks);
        $finish;
    end

endmodule
