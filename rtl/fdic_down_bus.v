// ----------------------------------------------------------------------------
// fdic_down_bus.v
// Down bus output registers, spectrum ahead of coefficients
// ----------------------------------------------------------------------------
module fdic_down_bus (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        spec_valid,
    input  wire [8:0]  spec_addr,
    input  wire [47:0] spec_data,

    input  wire        cw_send,
    input  wire [1:0]  cw_kind,
    input  wire [1:0]  cw_ant,
    input  wire [9:0]  cw_addr,
    input  wire [63:0] cw_data,

    output reg         dn_valid,
    output reg  [1:0]  dn_kind,
    output reg  [1:0]  dn_ant,
    output reg  [9:0]  dn_addr,
    output reg  [63:0] dn_data
);

    wire load = spec_valid | cw_send;
    wire word_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dn_valid <= 1'b0;
        end else begin
            dn_valid <= load;
        end
    end

    fdic_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (word_clk)
    );

    // The scheduler keeps coefficient words off the bus while the spectrum
    // schedule runs, so the spectrum side never has to wait.
    always @(posedge word_clk) begin
        if (spec_valid) begin
            dn_kind <= 2'd0;
            dn_ant <= 2'd0;
            dn_addr <= {1'b0, spec_addr};
            dn_data <= {16'd0, spec_data};
        end else begin
            dn_kind <= cw_kind;
            dn_ant <= cw_ant;
            dn_addr <= cw_addr;
            dn_data <= cw_data;
        end
    end

endmodule
