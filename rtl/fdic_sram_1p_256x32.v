// ----------------------------------------------------------------------------
// fdic_sram_1p_256x32.v
// Single-port 256x32 SRAM wrapper with read capture
// ----------------------------------------------------------------------------
module fdic_sram_1p_256x32 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output reg  [31:0] rdata
);

    wire [31:0] macro_dout;
    wire        capture_clk;
    reg         rd_pending;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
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
