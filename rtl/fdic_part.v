// ----------------------------------------------------------------------------
// fdic_part.v
// Antenna partition: framer, FFT, MAC lanes, store
// ----------------------------------------------------------------------------
module fdic_part #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,
    input  wire [1:0]  part_id,

    input  wire [23:0] ant_data,
    input  wire        ant_valid,

    input  wire        dn_valid,
    input  wire [1:0]  dn_kind,
    input  wire [1:0]  dn_ant,
    input  wire [9:0]  dn_addr,
    input  wire [63:0] dn_data,

    input  wire        frame,
    input  wire        mac_start,
    output wire        fft_done,
    output wire        frame_ok,
    output wire [3:0]  fft_exp,

    output wire        z_valid,
    output wire [31:0] z_data
);

endmodule
