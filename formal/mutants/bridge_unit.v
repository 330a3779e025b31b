// ----------------------------------------------------------------------------
// bridge_unit.v
// Reset controller and APB bridge, wired as in the top
// ----------------------------------------------------------------------------
module mutant_bridge_unit (
    input  wire        clk,
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        presetn,
    input  wire        test_mode,
    input  wire        scan_en,

    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    output wire        core_rst_n,
    output wire [3:0]  part_rst_n,
    output wire        acc_valid,
    output wire        acc_write,
    output wire [9:0]  acc_addr,
    output wire [31:0] acc_wdata,
    input  wire [31:0] acc_rdata,
    input  wire        acc_err
);

    wire apb_rst_n;
    wire apb_core_up;

    fdic_reset_ctrl u_reset (
        .clk          (clk),
        .pclk         (pclk),
        .rst_n        (rst_n),
        .presetn      (presetn),
        .test_mode    (test_mode),
        .core_rst_n   (core_rst_n),
        .part_rst_n   (part_rst_n),
        .apb_rst_n    (apb_rst_n),
        .apb_core_up  (apb_core_up)
    );

    fdic_apb_bridge u_apb_bridge (
        .pclk         (pclk),
        .apb_rst_n    (apb_rst_n),
        .apb_core_up  (apb_core_up),
        .scan_en      (scan_en),
        .apb_paddr    (apb_paddr),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .clk          (clk),
        .bridge_rst_n (core_rst_n),
        .acc_valid    (acc_valid),
        .acc_write    (acc_write),
        .acc_addr     (acc_addr),
        .acc_wdata    (acc_wdata),
        .acc_rdata    (acc_rdata),
        .acc_err      (acc_err)
    );

endmodule
