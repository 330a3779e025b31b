// ----------------------------------------------------------------------------
// bridge_ratio.svh
// Clock ratio of the bridge miter
// ----------------------------------------------------------------------------

// At 8.68 ns against 25 ns, at least two clk edges fall strictly between two
// pclk edges. Counts saturate, so only the bound below is kept.
reg       pclk_seen   = 1'b0;
reg [1:0] clk_between = 2'd0;

always @($global_clock) begin
    if (pclk_rise) begin
        pclk_seen   <= 1'b1;
        clk_between <= 2'd0;
    end else if (clk_rise && clk_between != 2'd3) begin
        clk_between <= clk_between + 2'd1;
    end
end

always @* begin
    if (pclk_rise && pclk_seen) begin
        assume (clk_between >= 2'd2);
    end
end
