# ----------------------------------------------------------------------------
# fdic_shift.sdc
# Canceller top constraints, scan shift mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set core_period 40.0
set apb_period  40.0
create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================

# Shift mode passes the raw resets around their synchronizers
set_case_analysis 1 [get_ports test_mode]
# Shift mode turns the scan multiplexers to the chains and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ============================================================================
# Interfaces on clk
# ============================================================================

# Every port gets half the shift period, as the functional budgets do not apply.
set core_half [expr {0.5 * $core_period}]

# Antennas, user spectra, coefficients and cleaned samples
set core_inputs  [get_ports {ant* usr_data* usr_user* usr_pair* usr_valid coef_data* coef_addr* coef_ant* coef_valid out_ready}]
set core_outputs [get_ports {usr_ready coef_ready out_data* out_valid}]
set_input_delay  {*}$core -max $core_half $core_inputs
set_input_delay  {*}$core -min 0.0        $core_inputs
set_output_delay {*}$core -max $core_half $core_outputs
set_output_delay {*}$core -min 0.0        $core_outputs

# Scan chains 0 to 7
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max $core_half $core_scan_in
set_input_delay  {*}$core -min 0.0        $core_scan_in
set_output_delay {*}$core -max $core_half $core_scan_out
set_output_delay {*}$core -min 0.0        $core_scan_out

# ============================================================================
# Interfaces on pclk
# ============================================================================

set apb_half [expr {0.5 * $apb_period}]

# APB
set_input_delay  {*}$apb -max $apb_half [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay  {*}$apb -min 0.0       [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$apb -max $apb_half [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0.0       [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan chain 8
set_input_delay  {*}$apb -max $apb_half [get_ports {scan_in[8]}]
set_input_delay  {*}$apb -min 0.0       [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max $apb_half [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0.0       [get_ports {scan_out[8]}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The chains shift with both resets released, and with test_mode set the raw
# resets would otherwise reach the APB outputs through the bypass, so shift
# mode holds them inactive. Functional mode times them.
set_case_analysis 1 [get_ports rst_n]
# The APB reset alike
set_case_analysis 1 [get_ports presetn]

# ============================================================================
# Crossings between clk and pclk
# ============================================================================

# The crossings keep the functional bound of one core period (CORE_PERIOD,
# the speed grade's), so that shift mode asks no less of them.
set crossing_bound $::env(CORE_PERIOD)

# The acknowledge toggle reaches pclk through a two-stage synchronizer and the
# read data is held until it arrives, so the delay is bounded, not timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The request toggle and the held access reach clk the same way.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks have no phase relation, so hold from clk to pclk is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Nor is hold from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
