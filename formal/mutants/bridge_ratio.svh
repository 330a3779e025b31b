// ----------------------------------------------------------------------------
// bridge_ratio.svh
// Clock ratio of the bridge miter
// ----------------------------------------------------------------------------

// Clk edges strictly between two pclk edges, as many as the grade's period
// gives: 2 at 8.68 ns and 3 at 8.138 ns. Counts saturate at that bound, so
// only the bound is kept.
localparam integer CLK_BETWEEN = edges_within(PCLK_PS, CLK_PS);

reg                                 pclk_seen   = 1'b0;
reg [$clog2(CLK_BETWEEN + 1) - 1:0] clk_between = 0;

always @($global_clock) begin
    if (pclk_rise) begin
        pclk_seen   <= 1'b1;
        clk_between <= 0;
    end else if (clk_rise && clk_between != CLK_BETWEEN) begin
        clk_between <= clk_between + 1'b1;
    end
end

always @* begin
    if (pclk_rise && pclk_seen) begin
        assume (clk_between >= CLK_BETWEEN);
    end
end
