// ----------------------------------------------------------------------------
// fdic.v
// Interference canceller top with four antenna partitions
// ----------------------------------------------------------------------------
module fdic (
    input  wire [23:0] ant0_data,
    input  wire        ant0_valid,
    input  wire [23:0] ant1_data,
    input  wire        ant1_valid,
    input  wire [23:0] ant2_data,
    input  wire        ant2_valid,
    input  wire [23:0] ant3_data,
    input  wire        ant3_valid,

    input  wire [47:0] usr_data,
    input  wire [1:0]  usr_user,
    input  wire [6:0]  usr_pair,
    input  wire        usr_valid,
    output wire        usr_ready,

    input  wire [63:0] coef_data,
    input  wire [9:0]  coef_addr,
    input  wire [1:0]  coef_ant,
    input  wire        coef_valid,
    output wire        coef_ready,

    output wire [23:0] out_data,
    output wire        out_valid,
    input  wire        out_ready,

    input  wire        pclk,
    input  wire        presetn,
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

endmodule
