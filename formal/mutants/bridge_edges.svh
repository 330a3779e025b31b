// ----------------------------------------------------------------------------
// bridge_edges.svh
// Clock and reset edges of the bridge miter
// ----------------------------------------------------------------------------

// Edges
reg clk_last  = 1'b0;
reg pclk_last = 1'b0;
reg rst_last  = 1'b0;
reg prst_last = 1'b0;

always @($global_clock) begin
    clk_last  <= clk;
    pclk_last <= pclk;
    rst_last  <= rst_n;
    prst_last <= presetn;
end

wire clk_rise  = clk & ~clk_last;
wire pclk_rise = pclk & ~pclk_last;
