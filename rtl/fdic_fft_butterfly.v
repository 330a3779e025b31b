// ----------------------------------------------------------------------------
// fdic_fft_butterfly.v
// Radix-4 butterfly, twiddle multiply and rounding pipeline
// ----------------------------------------------------------------------------
module fdic_fft_butterfly #(
    parameter INVERSE = 0
) (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        capture,
    input  wire [31:0] rd_data,
    input  wire        load,
    input  wire        combine,
    input  wire [1:0]  leg,
    input  wire [15:0] twiddle_re,
    input  wire [15:0] twiddle_im,
    input  wire        multiply,
    input  wire [1:0]  shift,
    input  wire        round,
    output reg  [31:0] result
);

    // ------------------------------------------------------------------------
    // Read capture and butterfly inputs
    // ------------------------------------------------------------------------
    wire capture_clk;
    reg  [31:0] tap1;
    reg  [31:0] tap2;
    reg  [31:0] tap3;

    fdic_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gclk        (capture_clk)
    );

    always @(posedge capture_clk) begin
        tap1 <= rd_data;
        tap2 <= tap1;
        tap3 <= tap2;
    end

    // Inputs held for the four legs while the next butterfly arrives
    wire load_clk;
    reg  [31:0] a0;
    reg  [31:0] a1;
    reg  [31:0] a2;
    reg  [31:0] a3;

    fdic_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (load_clk)
    );

    always @(posedge load_clk) begin
        a0 <= tap3;
        a1 <= tap2;
        a2 <= tap1;
        a3 <= rd_data;
    end

    // ------------------------------------------------------------------------
    // One butterfly output per cycle, y = (a0 +/- a2) + rho * (a1 +/- a3)
    // ------------------------------------------------------------------------
    wire odd = leg[0];

    wire signed [16:0] a0_re = {a0[31], a0[31:16]};
    wire signed [16:0] a0_im = {a0[15], a0[15:0]};
    wire signed [16:0] a1_re = {a1[31], a1[31:16]};
    wire signed [16:0] a1_im = {a1[15], a1[15:0]};
    wire signed [16:0] a2_re = {a2[31], a2[31:16]};
    wire signed [16:0] a2_im = {a2[15], a2[15:0]};
    wire signed [16:0] a3_re = {a3[31], a3[31:16]};
    wire signed [16:0] a3_im = {a3[15], a3[15:0]};

    wire signed [16:0] even_re = odd ? a0_re - a2_re : a0_re + a2_re;
    wire signed [16:0] even_im = odd ? a0_im - a2_im : a0_im + a2_im;
    wire signed [16:0] pair_re = odd ? a1_re - a3_re : a1_re + a3_re;
    wire signed [16:0] pair_im = odd ? a1_im - a3_im : a1_im + a3_im;

    // Odd legs turn the pair a quarter, forward -j on leg 1, inverse +j
    wire signed [17:0] turn_re = {odd ? pair_im[16] : pair_re[16], odd ? pair_im : pair_re};
    wire signed [17:0] turn_im = {odd ? pair_re[16] : pair_im[16], odd ? pair_re : pair_im};
    wire flip = (INVERSE != 0) ? (leg == 2'd3) : (leg == 2'd1);
    wire subtract_re = odd ? ~flip : leg[1];
    wire subtract_im = odd ? flip : leg[1];

    wire signed [17:0] base_re = {even_re[16], even_re};
    wire signed [17:0] base_im = {even_im[16], even_im};
    wire signed [17:0] y_re = subtract_re ? base_re - turn_re : base_re + turn_re;
    wire signed [17:0] y_im = subtract_im ? base_im - turn_im : base_im + turn_im;
    wire signed [18:0] y_sum = {y_re[17], y_re} + {y_im[17], y_im};

    // Twiddle sums for the three-product complex multiply
    wire signed [15:0] w_re = twiddle_re;
    wire signed [15:0] w_im = twiddle_im;
    wire signed [15:0] w_diff = w_im - w_re;
    wire signed [15:0] w_sum  = w_re + w_im;

    wire combine_clk;
    reg  signed [17:0] op_re;
    reg  signed [17:0] op_im;
    reg  signed [18:0] op_sum;
    reg  signed [15:0] op_w_re;
    reg  signed [15:0] op_w_diff;
    reg  signed [15:0] op_w_sum;

    fdic_clock_gate u_combine_gate (
        .clk         (clk),
        .enable      (combine),
        .test_enable (scan_en),
        .gclk        (combine_clk)
    );

    always @(posedge combine_clk) begin
        op_re     <= y_re;
        op_im     <= y_im;
        op_sum    <= y_sum;
        op_w_re   <= w_re;
        op_w_diff <= w_diff;
        op_w_sum  <= w_sum;
    end

    // ------------------------------------------------------------------------
    // Products: re = w_re*(y_re+y_im) - y_im*(w_re+w_im),
    //           im = w_re*(y_re+y_im) + y_re*(w_im-w_re)
    // ------------------------------------------------------------------------
    // Rounding constant 2^(13+shift) rides in the shared product
    wire signed [34:0] half = $signed(35'd8192 << shift);

    wire signed [34:0] shared_next  = op_sum * op_w_re + half;
    wire signed [33:0] re_part_next = op_im * op_w_sum;
    wire signed [33:0] im_part_next = op_re * op_w_diff;

    wire multiply_clk;
    reg  signed [34:0] shared;
    reg  signed [33:0] re_part;
    reg  signed [33:0] im_part;

    fdic_clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (multiply),
        .test_enable (scan_en),
        .gclk        (multiply_clk)
    );

    always @(posedge multiply_clk) begin
        shared  <= shared_next;
        re_part <= re_part_next;
        im_part <= im_part_next;
    end

    // ------------------------------------------------------------------------
    // Sum, scale, saturate
    // ------------------------------------------------------------------------
    // Bits below 2^14 only carry into the kept part
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [34:0] re_full = shared - {re_part[33], re_part};
    wire signed [34:0] im_full = shared + {im_part[33], im_part};
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [20:0] re_scaled;
    reg signed [20:0] im_scaled;

    always @(*) begin
        case (shift)
            2'd0: re_scaled = re_full[34:14];
            2'd1: re_scaled = {re_full[34], re_full[34:15]};
            default: re_scaled = {{2{re_full[34]}}, re_full[34:16]};
        endcase
    end

    always @(*) begin
        case (shift)
            2'd0: im_scaled = im_full[34:14];
            2'd1: im_scaled = {im_full[34], im_full[34:15]};
            default: im_scaled = {{2{im_full[34]}}, im_full[34:16]};
        endcase
    end

    wire re_over = (re_scaled[20:15] != {6{re_scaled[20]}});
    wire im_over = (im_scaled[20:15] != {6{im_scaled[20]}});
    wire [15:0] re_out = re_over ? {re_scaled[20], {15{~re_scaled[20]}}} : re_scaled[15:0];
    wire [15:0] im_out = im_over ? {im_scaled[20], {15{~im_scaled[20]}}} : im_scaled[15:0];

    wire round_clk;

    fdic_clock_gate u_round_gate (
        .clk         (clk),
        .enable      (round),
        .test_enable (scan_en),
        .gclk        (round_clk)
    );

    always @(posedge round_clk) begin
        result <= {re_out, im_out};
    end

endmodule
