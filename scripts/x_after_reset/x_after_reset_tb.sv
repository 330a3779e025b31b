// ----------------------------------------------------------------------------
// x_after_reset_tb.sv
// Control outputs known after reset, on a netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module x_after_reset_tb;

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------
    localparam real PCLK_PERIOD = 25.0;
    localparam real RESET_NS    = 100.0;
    localparam int  CYCLES      = 400;

    // Clocks start 1 ns late, so that no edge falls on the reset release. The
    // core period is the speed grade's, so its edges are checked against the
    // release at the start.
    localparam real CLOCK_START = 1.0;

    real clk_period = 0.0;

    // ------------------------------------------------------------------------
    // Ports, idle
    // ------------------------------------------------------------------------
    reg         clk     = 1'b0;
    reg         pclk    = 1'b0;
    reg         rst_n   = 1'b0;
    reg         presetn = 1'b0;

    wire        usr_ready;
    wire        coef_ready;
    wire [23:0] out_data;
    wire        out_valid;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire [8:0]  scan_out;

    fdic dut (
        .ant0_data   (24'd0),
        .ant0_valid  (1'b0),
        .ant1_data   (24'd0),
        .ant1_valid  (1'b0),
        .ant2_data   (24'd0),
        .ant2_valid  (1'b0),
        .ant3_data   (24'd0),
        .ant3_valid  (1'b0),
        .usr_data    (48'd0),
        .usr_user    (2'd0),
        .usr_pair    (7'd0),
        .usr_valid   (1'b0),
        .usr_ready   (usr_ready),
        .coef_data   (64'd0),
        .coef_addr   (10'd0),
        .coef_ant    (2'd0),
        .coef_valid  (1'b0),
        .coef_ready  (coef_ready),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_ready   (1'b0),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_paddr   (12'd0),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_pwdata  (32'd0),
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
    // Watched outputs
    // ------------------------------------------------------------------------
    localparam int COUNT = 26;

    wire [COUNT-1:0] watched = {
        usr_ready, coef_ready, out_valid, apb_pready, apb_pslverr, scan_out,
        dut.u_part0.fft_done, dut.u_part0.frame_ok, dut.u_part0.z_valid,
        dut.u_part1.fft_done, dut.u_part1.frame_ok, dut.u_part1.z_valid,
        dut.u_part2.fft_done, dut.u_part2.frame_ok, dut.u_part2.z_valid,
        dut.u_part3.fft_done, dut.u_part3.frame_ok, dut.u_part3.z_valid
    };

    string names [COUNT] = '{
        "usr_ready", "coef_ready", "out_valid", "apb_pready", "apb_pslverr",
        "scan_out[8]", "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
        "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]",
        "u_part0.fft_done", "u_part0.frame_ok", "u_part0.z_valid",
        "u_part1.fft_done", "u_part1.frame_ok", "u_part1.z_valid",
        "u_part2.fft_done", "u_part2.frame_ok", "u_part2.z_valid",
        "u_part3.fft_done", "u_part3.frame_ok", "u_part3.z_valid"
    };

    int  unknown [COUNT];
    real first_unknown [COUNT];
    bit  watching = 1'b0;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    initial begin
        #(CLOCK_START);
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        #(CLOCK_START);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    // ------------------------------------------------------------------------
    // Sampling on both clocks' falling edges
    // ------------------------------------------------------------------------
    task automatic sample();
        for (int index = 0; index < COUNT; index++) begin
            if ($isunknown(watched[COUNT - 1 - index])) begin
                if (unknown[index] == 0) begin
                    first_unknown[index] = $realtime;
                end
                unknown[index]++;
            end
        end
    endtask

    always @(negedge clk) begin
        if (watching) begin
            sample();
        end
    end

    always @(negedge pclk) begin
        if (watching) begin
            sample();
        end
    end

    // ------------------------------------------------------------------------
    // Reset, idle run and report
    // ------------------------------------------------------------------------
    initial begin
        real half;
        real offset;

        if (!$value$plusargs("core_period_ns=%f", clk_period) || clk_period <= 0.0) begin
            $display("core period missing, give +core_period_ns=NS");
            $finish;
        end
        half   = clk_period / 2.0;
        offset = (RESET_NS - CLOCK_START) - half * $floor((RESET_NS - CLOCK_START) / half);
        if (offset < 0.001 || half - offset < 0.001) begin
            $display("core period %0.3f ns puts a clk edge on the reset release", clk_period);
            $finish;
        end

        for (int index = 0; index < COUNT; index++) begin
            unknown[index] = 0;
        end

        #(RESET_NS);
        rst_n   = 1'b1;
        presetn = 1'b1;
        watching = 1'b1;

        repeat (CYCLES) @(posedge clk);
        @(negedge clk);
        watching = 1'b0;

        $display("outputs %0d, watched from %0.2f ns for %0d clk cycles of %0.3f ns", COUNT, RESET_NS, CYCLES, clk_period);
        for (int index = 0; index < COUNT; index++) begin
            if (unknown[index] == 0) begin
                $display("output %s %b unknown 0", names[index], watched[COUNT - 1 - index]);
            end else begin
                $display("output %s %b unknown %0d first %0.2f", names[index],
                         watched[COUNT - 1 - index], unknown[index], first_unknown[index]);
            end
        end
        $display("run end");
        $finish;
    end

endmodule
