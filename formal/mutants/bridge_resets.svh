// ----------------------------------------------------------------------------
// bridge_resets.svh
// Reset length of the bridge miter
// ----------------------------------------------------------------------------

// Reset length
// Each reset is held for at least 100 ns with both clocks running, which
// takes at least 3 pclk and 11 clk edges.
reg [1:0] rst_pclk  = 2'd0;
reg [3:0] rst_clk   = 4'd0;
reg [1:0] prst_pclk = 2'd0;
reg [3:0] prst_clk  = 4'd0;

always @($global_clock) begin
    if (rst_n) begin
        rst_pclk <= 2'd0;
        rst_clk  <= 4'd0;
    end else begin
        if (pclk_rise && rst_pclk != 2'd3) rst_pclk <= rst_pclk + 2'd1;
        if (clk_rise && rst_clk != 4'd11) rst_clk <= rst_clk + 4'd1;
    end
    if (presetn) begin
        prst_pclk <= 2'd0;
        prst_clk  <= 4'd0;
    end else begin
        if (pclk_rise && prst_pclk != 2'd3) prst_pclk <= prst_pclk + 2'd1;
        if (clk_rise && prst_clk != 4'd11) prst_clk <= prst_clk + 4'd1;
    end
end

always @* begin
    if (rst_n && !rst_last) begin
        assume (rst_pclk == 2'd3 && rst_clk == 4'd11);
    end
    if (presetn && !prst_last) begin
        assume (prst_pclk == 2'd3 && prst_clk == 4'd11);
    end
end
