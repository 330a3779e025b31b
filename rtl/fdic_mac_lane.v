// ----------------------------------------------------------------------------
// fdic_mac_lane.v
// One complex multiply-accumulate lane, one bin per pair
// ----------------------------------------------------------------------------
module fdic_mac_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        issue,
    input  wire [2:0]  slot,
    input  wire [3:0]  wy_shift,

    input  wire [31:0] coef_low,
    input  wire [31:0] coef_high,
    input  wire [31:0] weight,
    input  wire [31:0] spectrum,
    input  wire [23:0] user_bin,

    output reg         result_valid,
    output wire [31:0] result
);

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------
    // Slots 0 to 3 take user u as C_u * (-X_u), slot 4 takes W * Y.
    wire wy_slot = (slot == 3'd4);

    wire [31:0] coef_word = slot[0] ? coef_high : coef_low;
    wire [31:0] a_word    = wy_slot ? weight : coef_word;

    wire [12:0] x_re_neg = 13'd0 - {user_bin[23], user_bin[23:12]};
    wire [12:0] x_im_neg = 13'd0 - {user_bin[11], user_bin[11:0]};
    wire [31:0] x_word   = {{3{x_re_neg[12]}}, x_re_neg, {3{x_im_neg[12]}}, x_im_neg};
    wire [31:0] b_word   = wy_slot ? spectrum : x_word;

    reg        op_valid;
    reg        op_first;
    reg        op_wy;
    reg [15:0] a_re;
    reg [15:0] a_im;
    reg [15:0] b_re;
    reg [15:0] b_im;

    wire op_clk;

    fdic_clock_gate u_op_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gclk        (op_clk)
    );

    always @(posedge op_clk) begin
        op_first <= (slot == 3'd0);
        op_wy    <= wy_slot;
        a_re     <= a_word[31:16];
        a_im     <= a_word[15:0];
        b_re     <= b_word[31:16];
        b_im     <= b_word[15:0];
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------
    reg        pr_valid;
    reg        pr_first;
    reg        pr_wy;
    reg [31:0] p_rr;
    reg [31:0] p_ii;
    reg [31:0] p_ri;
    reg [31:0] p_ir;

    wire pr_clk;

    fdic_clock_gate u_pr_gate (
        .clk         (clk),
        .enable      (op_valid),
        .test_enable (scan_en),
        .gclk        (pr_clk)
    );

    always @(posedge pr_clk) begin
        pr_first <= op_first;
        pr_wy    <= op_wy;
        p_rr     <= $signed(a_re) * $signed(b_re);
        p_ii     <= $signed(a_im) * $signed(b_im);
        p_ri     <= $signed(a_re) * $signed(b_im);
        p_ir     <= $signed(a_im) * $signed(b_re);
    end

    // ------------------------------------------------------------------------
    // Complex sum and W*Y alignment
    // ------------------------------------------------------------------------
    wire signed [32:0] sum_re = $signed({p_rr[31], p_rr}) - $signed({p_ii[31], p_ii});
    wire signed [32:0] sum_im = $signed({p_ri[31], p_ri}) + $signed({p_ir[31], p_ir});
    wire        [3:0]  shift  = pr_wy ? wy_shift : 4'd0;

    reg        tm_valid;
    reg        tm_first;
    reg        tm_last;
    reg [32:0] term_re;
    reg [32:0] term_im;

    wire tm_clk;

    fdic_clock_gate u_tm_gate (
        .clk         (clk),
        .enable      (pr_valid),
        .test_enable (scan_en),
        .gclk        (tm_clk)
    );

    always @(posedge tm_clk) begin
        tm_first <= pr_first;
        tm_last  <= pr_wy;
        term_re  <= sum_re >>> shift;
        term_im  <= sum_im >>> shift;
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------
    reg [35:0] acc_re;
    reg [35:0] acc_im;

    wire [35:0] add_re = tm_first ? 36'd0 : acc_re;
    wire [35:0] add_im = tm_first ? 36'd0 : acc_im;

    wire acc_clk;

    fdic_clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (tm_valid),
        .test_enable (scan_en),
        .gclk        (acc_clk)
    );

    always @(posedge acc_clk) begin
        acc_re <= add_re + {{3{term_re[32]}}, term_re};
        acc_im <= add_im + {{3{term_im[32]}}, term_im};
    end

    // ------------------------------------------------------------------------
    // Valid flags
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid     <= 1'b0;
            pr_valid     <= 1'b0;
            tm_valid     <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            op_valid     <= issue;
            pr_valid     <= op_valid;
            tm_valid     <= pr_valid;
            result_valid <= tm_valid & tm_last;
        end
    end

    // ------------------------------------------------------------------------
    // Round and saturate to 16 bits
    // ------------------------------------------------------------------------
    wire [35:0] round_re = acc_re + 36'd2048;
    wire [35:0] round_im = acc_im + 36'd2048;

    wire [23:0] scaled_re = round_re[35:12];
    wire [23:0] scaled_im = round_im[35:12];

    wire fits_re = (scaled_re[23:15] == {9{scaled_re[15]}});
    wire fits_im = (scaled_im[23:15] == {9{scaled_im[15]}});

    wire [15:0] z_re = fits_re ? scaled_re[15:0] : {scaled_re[23], {15{~scaled_re[23]}}};
    wire [15:0] z_im = fits_im ? scaled_im[15:0] : {scaled_im[23], {15{~scaled_im[23]}}};

    wire [23:0] unused_round_bits = {round_re[11:0], round_im[11:0]};

    assign result = {z_re, z_im};

endmodule
