// ----------------------------------------------------------------------------
// lane_box.v
// Port-only box of one MAC lane
// ----------------------------------------------------------------------------

(* blackbox *)
module fdic_mac_lane (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         issue,
    input  [2:0]  slot,
    input  [3:0]  wy_shift,
    input  [31:0] coef_low,
    input  [31:0] coef_high,
    input  [31:0] weight,
    input  [31:0] spectrum,
    input  [23:0] user_bin,
    output        result_valid,
    output [31:0] result
);
endmodule
