// ----------------------------------------------------------------------------
// fdic_sram_1p_512x64.v
// Single-port 512x64 SRAM wrapper with read capture
// ----------------------------------------------------------------------------
module fdic_sram_1p_512x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        en,
    input  wire        we,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata
);

    wire [63:0] macro_dout;
    wire        capture_clk;
    reg         rd_pending;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Read capture
    always @(posedge clk) begin
        rd_pending <= en & ~we;
    end

    fdic_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (rd_pending),
        .test_enable (scan_en),
        .gclk        (capture_clk)
    );

    always @(posedge capture_clk) begin
        rdata <= macro_dout;
    end

endmodule
