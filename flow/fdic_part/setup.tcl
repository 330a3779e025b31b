# ----------------------------------------------------------------------------
# setup.tcl
# Antenna partition settings
# ----------------------------------------------------------------------------

set design_name fdic_part
source [file dirname [info script]]/../common.tcl

# ============================================================================
# Floorplan
# ============================================================================

set die_area     {0 0 1520 867}

# The core's corner lands on the site grid at (10.08, 11.34)
set core_area    {10 10 1510 857}

set sram_sample    {RM_IHPSG13_2P_256x32_c2_bm_bist *sample*}
set sram_transform {RM_IHPSG13_2P_256x32_c2_bm_bist *transform*}
set sram_coef      {RM_IHPSG13_1P_512x64_c2_bm_bist *coef*}
set sram_weight    {RM_IHPSG13_1P_256x32_c2_bm_bist *weight*}

# Top of the coefficient and weight row, and the gap east of it that
# leaves a way north for the antenna path and the transform read path
set second_row_top  440.0
set east_gap_width  250.0

# South pins, west to east from the given x: test and reset, the down bus
# under the coefficient memory, the MAC results under the weight memory and
# the antenna under the gap
set south_pins {
    180.0   {rst_n test_mode scan_en scan_in scan_out part_id}
    280.0   {dn_valid dn_kind dn_ant dn_addr dn_data}
    930.0   {mac_start z_valid z_data fft_done frame_ok fft_exp}
    1275.0  {frame ant_valid ant_data}
}
set pin_layer      Metal4
set pin_length     2.0
set pin_pitch      7.68
set clock_layer    Metal5

# Pin tracks 0.16 um off the cells' grid land on one track grid of the top
# for the plain copies at x 10 and the mirrored ones at x 1570.
set pin_track_x    0.16

# ============================================================================
# Routing
# ============================================================================

set signal_layers    Metal2-Metal5

# SRAM channels narrower than this hold no cells
set sram_channel_width 60.0
set supply_pin_layer TopMetal1

# ============================================================================
# Power grid
# ============================================================================

set strap_width  4.0
set strap_pitch  75.6
set strap_offset 20.0

# ============================================================================
# Scan
# ============================================================================

# Chains: scan input, scan output, clock
set scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
}

# ============================================================================
# Timing repair
# ============================================================================

# The last setup repair, on global routes, goes 0.1 ns past the partition's
# own constraints, so that flat timing, which reads its paths 0.02 ns worse
# at the top's clock slews, keeps the aim of 0.1 ns.
set final_setup_margin 0.1
