// ----------------------------------------------------------------------------
// fdic_reset_ctrl.v
// Reset synchronizers and release pipeline for both domains
// ----------------------------------------------------------------------------
module fdic_reset_ctrl (
    input  wire       clk,
    input  wire       pclk,
    input  wire       rst_n,
    input  wire       presetn,
    input  wire       test_mode,
    output wire       core_rst_n,
    output wire [3:0] part_rst_n,
    output wire       apb_rst_n,
    output wire       apb_core_up
);

    wire core_sync_n;

    // Core reset, first two stages
    fdic_reset_sync u_core_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_sync_n)
    );

    // Two more stages for each destination, so that the top and the four
    // partitions leave reset on the same edge
    fdic_reset_sync u_top_stage (
        .clk       (clk),
        .rst_n_in  (core_sync_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_part
            fdic_reset_sync u_part_stage (
                .clk       (clk),
                .rst_n_in  (core_sync_n),
                .test_mode (test_mode),
                .rst_n_out (part_rst_n[n])
            );
        end
    endgenerate

    // APB reset
    fdic_reset_sync u_apb_sync (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    // Core reset as seen from pclk
    fdic_reset_sync u_core_view_sync (
        .clk       (pclk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (apb_core_up)
    );

endmodule
