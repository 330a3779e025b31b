// ----------------------------------------------------------------------------
// fdic_store.v
// Coefficient and weight memories written from the down bus
// ----------------------------------------------------------------------------
module fdic_store (
    input  wire        clk,
    input  wire        scan_en,

    input  wire [1:0]  part_id,
    input  wire        dn_valid,
    input  wire [1:0]  dn_kind,
    input  wire [1:0]  dn_ant,
    input  wire [8:0]  dn_addr,
    input  wire [63:0] dn_data,

    input  wire        coef_rd_en,
    input  wire [8:0]  coef_rd_addr,
    output wire [63:0] coef_rd_data,

    input  wire        weight_rd_en,
    input  wire [7:0]  weight_rd_addr,
    output wire [31:0] weight_rd_data
);

    localparam KIND_COEF   = 2'd1;
    localparam KIND_WEIGHT = 2'd2;

    wire owner     = dn_valid & (dn_ant == part_id);
    wire coef_wr   = owner & (dn_kind == KIND_COEF);
    wire weight_wr = owner & (dn_kind == KIND_WEIGHT);

    // A write that meets a MAC read takes the port. The bus schedule keeps
    // them apart, and a lost write would spoil every later block.
    fdic_sram_1p_512x64 u_coef_memory (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (coef_wr | coef_rd_en),
        .we      (coef_wr),
        .addr    (coef_wr ? dn_addr : coef_rd_addr),
        .wdata   (dn_data),
        .rdata   (coef_rd_data)
    );

    fdic_sram_1p_256x32 u_weight_memory (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (weight_wr | weight_rd_en),
        .we      (weight_wr),
        .addr    (weight_wr ? dn_addr[7:0] : weight_rd_addr),
        .wdata   (dn_data[31:0]),
        .rdata   (weight_rd_data)
    );

endmodule
