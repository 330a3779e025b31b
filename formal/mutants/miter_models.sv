// ----------------------------------------------------------------------------
// miter_models.sv
// Models shared by the mutant miters
// ----------------------------------------------------------------------------

// ============================================================================
// Shared power-up value
// ============================================================================

// The copy of a register in the mutated design reads the original's value in
// the first frame and holds it until loaded, so both power up alike without
// a constraint that would hide the equivalence from signal correspondence.
module mutant_power_up #(
    parameter WIDTH = 1
) (
    input  wire [WIDTH-1:0] gold,
    input  wire [WIDTH-1:0] state,
    output wire [WIDTH-1:0] value,
    input  wire             enable,
    input  wire [WIDTH-1:0] data,
    output wire [WIDTH-1:0] next
);

    assign value = $initstate ? gold : state;
    assign next  = enable ? data : value;

endmodule

// Where clocks are free inputs a register loads only on its own edges, so
// there both copies are constrained alike in the first frame instead.
module mutant_shared_init #(
    parameter WIDTH = 1
) (
    input wire [WIDTH-1:0] gold,
    input wire [WIDTH-1:0] gate
);

    always @* begin
        if ($initstate) begin
            assume (gold == gate);
        end
    end

endmodule

// ============================================================================
// Clock gate as an enable
// ============================================================================

module mutant_gate_enable (
    input  wire gate,
    input  wire test_enable,
    output wire enable
);

    assign enable = gate | test_enable;

endmodule

// ============================================================================
// One SRAM port in both copies
// ============================================================================

// Both copies hold the same words as long as their writes agree, which is
// asserted. A read returns an unconstrained word, the same one in both
// copies when both read one address on one edge, so the model allows every
// content and every read that the macro can give.
module mutant_sram_port #(
    parameter ADDR = 9,
    parameter DATA = 64
) (
    input  wire            clk,

    input  wire            gold_men,
    input  wire            gold_wen,
    input  wire            gold_ren,
    input  wire [ADDR-1:0] gold_addr,
    input  wire [DATA-1:0] gold_din,
    input  wire [DATA-1:0] gold_bm,
    output reg  [DATA-1:0] gold_dout,

    input  wire            gate_men,
    input  wire            gate_wen,
    input  wire            gate_ren,
    input  wire [ADDR-1:0] gate_addr,
    input  wire [DATA-1:0] gate_din,
    input  wire [DATA-1:0] gate_bm,
    output wire [DATA-1:0] gate_dout
);

    reg [DATA-1:0] gate_state;

    assign gate_dout = $initstate ? gold_dout : gate_state;

    wire gold_write = gold_men & gold_wen;
    wire gate_write = gate_men & gate_wen;
    wire gold_read  = gold_men & gold_ren;
    wire gate_read  = gate_men & gate_ren;
    wire same_read  = gold_read & gate_read & (gold_addr == gate_addr);

    wire [DATA-1:0] both_word = $anyseq;
    wire [DATA-1:0] gold_word = $anyseq;
    wire [DATA-1:0] gate_word = $anyseq;

    always @* begin
        assert (gold_write == gate_write);
        if (gold_write) begin
            assert (gold_addr == gate_addr);
            assert (gold_din == gate_din);
            assert (gold_bm == gate_bm);
        end
    end

    always @(posedge clk) begin
        if (gold_read) begin
            gold_dout <= same_read ? both_word : gold_word;
        end
        gate_state <= gate_read ? (same_read ? both_word : gate_word) : gate_dout;
    end

endmodule

// ============================================================================
// Macro pairs
// ============================================================================

module mutant_pair_RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        G_A_CLK,
    input  wire        G_A_MEN,
    input  wire        G_A_WEN,
    input  wire        G_A_REN,
    input  wire [8:0]  G_A_ADDR,
    input  wire [63:0] G_A_DIN,
    input  wire [63:0] G_A_BM,
    output wire [63:0] G_A_DOUT,
    input  wire        M_A_CLK,
    input  wire        M_A_MEN,
    input  wire        M_A_WEN,
    input  wire        M_A_REN,
    input  wire [8:0]  M_A_ADDR,
    input  wire [63:0] M_A_DIN,
    input  wire [63:0] M_A_BM,
    output wire [63:0] M_A_DOUT
);

    mutant_sram_port #(.ADDR(9), .DATA(64)) u_port_a (
        .clk       (G_A_CLK),
        .gold_men  (G_A_MEN),
        .gold_wen  (G_A_WEN),
        .gold_ren  (G_A_REN),
        .gold_addr (G_A_ADDR),
        .gold_din  (G_A_DIN),
        .gold_bm   (G_A_BM),
        .gold_dout (G_A_DOUT),
        .gate_men  (M_A_MEN),
        .gate_wen  (M_A_WEN),
        .gate_ren  (M_A_REN),
        .gate_addr (M_A_ADDR),
        .gate_din  (M_A_DIN),
        .gate_bm   (M_A_BM),
        .gate_dout (M_A_DOUT)
    );

endmodule

module mutant_pair_RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  wire        G_A_CLK,
    input  wire        G_A_MEN,
    input  wire        G_A_WEN,
    input  wire        G_A_REN,
    input  wire [7:0]  G_A_ADDR,
    input  wire [31:0] G_A_DIN,
    input  wire [31:0] G_A_BM,
    output wire [31:0] G_A_DOUT,
    input  wire        G_B_CLK,
    input  wire        G_B_MEN,
    input  wire        G_B_WEN,
    input  wire        G_B_REN,
    input  wire [7:0]  G_B_ADDR,
    input  wire [31:0] G_B_DIN,
    input  wire [31:0] G_B_BM,
    output wire [31:0] G_B_DOUT,
    input  wire        M_A_CLK,
    input  wire        M_A_MEN,
    input  wire        M_A_WEN,
    input  wire        M_A_REN,
    input  wire [7:0]  M_A_ADDR,
    input  wire [31:0] M_A_DIN,
    input  wire [31:0] M_A_BM,
    output wire [31:0] M_A_DOUT,
    input  wire        M_B_CLK,
    input  wire        M_B_MEN,
    input  wire        M_B_WEN,
    input  wire        M_B_REN,
    input  wire [7:0]  M_B_ADDR,
    input  wire [31:0] M_B_DIN,
    input  wire [31:0] M_B_BM,
    output wire [31:0] M_B_DOUT
);

    mutant_sram_port #(.ADDR(8), .DATA(32)) u_port_a (
        .clk       (G_A_CLK),
        .gold_men  (G_A_MEN),
        .gold_wen  (G_A_WEN),
        .gold_ren  (G_A_REN),
        .gold_addr (G_A_ADDR),
        .gold_din  (G_A_DIN),
        .gold_bm   (G_A_BM),
        .gold_dout (G_A_DOUT),
        .gate_men  (M_A_MEN),
        .gate_wen  (M_A_WEN),
        .gate_ren  (M_A_REN),
        .gate_addr (M_A_ADDR),
        .gate_din  (M_A_DIN),
        .gate_bm   (M_A_BM),
        .gate_dout (M_A_DOUT)
    );

    mutant_sram_port #(.ADDR(8), .DATA(32)) u_port_b (
        .clk       (G_B_CLK),
        .gold_men  (G_B_MEN),
        .gold_wen  (G_B_WEN),
        .gold_ren  (G_B_REN),
        .gold_addr (G_B_ADDR),
        .gold_din  (G_B_DIN),
        .gold_bm   (G_B_BM),
        .gold_dout (G_B_DOUT),
        .gate_men  (M_B_MEN),
        .gate_wen  (M_B_WEN),
        .gate_ren  (M_B_REN),
        .gate_addr (M_B_ADDR),
        .gate_din  (M_B_DIN),
        .gate_bm   (M_B_BM),
        .gate_dout (M_B_DOUT)
    );

endmodule

// ============================================================================
// MAC lane pair
// ============================================================================

// A lane reads slot only while issue is asserted, which the lane proof
// shows. Given inputs that agree in that sense, both copies of a lane give
// the same outputs, so one unconstrained value stands for both.
module mutant_pair_fdic_mac_lane (
    input  wire        G_clk,
    input  wire        G_rst_n,
    input  wire        G_scan_en,
    input  wire        G_issue,
    input  wire [2:0]  G_slot,
    input  wire [3:0]  G_wy_shift,
    input  wire [31:0] G_coef_low,
    input  wire [31:0] G_coef_high,
    input  wire [31:0] G_weight,
    input  wire [31:0] G_spectrum,
    input  wire [23:0] G_user_bin,
    output wire        G_result_valid,
    output wire [31:0] G_result,
    input  wire        M_clk,
    input  wire        M_rst_n,
    input  wire        M_scan_en,
    input  wire        M_issue,
    input  wire [2:0]  M_slot,
    input  wire [3:0]  M_wy_shift,
    input  wire [31:0] M_coef_low,
    input  wire [31:0] M_coef_high,
    input  wire [31:0] M_weight,
    input  wire [31:0] M_spectrum,
    input  wire [23:0] M_user_bin,
    output wire        M_result_valid,
    output wire [31:0] M_result
);

    wire        result_valid = $anyseq;
    wire [31:0] result       = $anyseq;

    assign G_result_valid = result_valid;
    assign M_result_valid = result_valid;
    assign G_result       = result;
    assign M_result       = result;

    always @* begin
        assert (G_rst_n == M_rst_n);
        assert (G_scan_en == M_scan_en);
        assert (G_issue == M_issue);
        if (G_issue) begin
            assert (G_slot == M_slot);
        end
        assert (G_wy_shift == M_wy_shift);
        assert (G_coef_low == M_coef_low);
        assert (G_coef_high == M_coef_high);
        assert (G_weight == M_weight);
        assert (G_spectrum == M_spectrum);
        assert (G_user_bin == M_user_bin);
    end

endmodule
