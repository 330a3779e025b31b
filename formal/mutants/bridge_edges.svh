// ----------------------------------------------------------------------------
// bridge_edges.svh
// Clock and reset edges of the bridge miter
// ----------------------------------------------------------------------------

// Periods in ps, the core one the speed grade's (CORE_PERIOD)
localparam integer CLK_PS  = `CORE_PERIOD_PS;
localparam integer PCLK_PS = 25000;

// A window of W ps holds at least ceil(W / T) - 1 rising edges of a clock of
// period T strictly inside it, whatever the clock's phase.
function automatic integer edges_within(input integer window_ps, input integer period_ps);
    edges_within = (window_ps + period_ps - 1) / period_ps - 1;
endfunction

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
