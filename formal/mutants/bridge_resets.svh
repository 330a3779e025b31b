// ----------------------------------------------------------------------------
// bridge_resets.svh
// Reset length of the bridge miter
// ----------------------------------------------------------------------------

// Reset length
// Each reset is held for at least 100 ns with both clocks running, which
// takes at least 3 pclk edges, and 11 clk edges at 8.68 ns or 12 at 8.138 ns.
localparam integer RESET_PS    = 100000;
localparam integer RESET_PCLKS = edges_within(RESET_PS, PCLK_PS);
localparam integer RESET_CLKS  = edges_within(RESET_PS, CLK_PS);

reg [$clog2(RESET_PCLKS + 1) - 1:0] rst_pclk  = 0;
reg [$clog2(RESET_CLKS + 1) - 1:0]  rst_clk   = 0;
reg [$clog2(RESET_PCLKS + 1) - 1:0] prst_pclk = 0;
reg [$clog2(RESET_CLKS + 1) - 1:0]  prst_clk  = 0;

always @($global_clock) begin
    if (rst_n) begin
        rst_pclk <= 0;
        rst_clk  <= 0;
    end else begin
        if (pclk_rise && rst_pclk != RESET_PCLKS) rst_pclk <= rst_pclk + 1'b1;
        if (clk_rise && rst_clk != RESET_CLKS) rst_clk <= rst_clk + 1'b1;
    end
    if (presetn) begin
        prst_pclk <= 0;
        prst_clk  <= 0;
    end else begin
        if (pclk_rise && prst_pclk != RESET_PCLKS) prst_pclk <= prst_pclk + 1'b1;
        if (clk_rise && prst_clk != RESET_CLKS) prst_clk <= prst_clk + 1'b1;
    end
end

always @* begin
    if (rst_n && !rst_last) begin
        assume (rst_pclk == RESET_PCLKS && rst_clk == RESET_CLKS);
    end
    if (presetn && !prst_last) begin
        assume (prst_pclk == RESET_PCLKS && prst_clk == RESET_CLKS);
    end
end
