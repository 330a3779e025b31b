# ----------------------------------------------------------------------------
# fdic_func.sdc
# Canceller top constraints, functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# The core period is the speed grade's, passed in by the sign-off
# configuration and the flow (CORE_PERIOD). Every bound below follows it.
set core_period $::env(CORE_PERIOD)
set apb_period  25.0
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

# Functional mode keeps the reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]
# Functional mode keeps the scan multiplexers and clock gates on their data
set_case_analysis 0 [get_ports scan_en]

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

# Every clk output holds its old value this long after the mean clock
# arrival, stricter than the 0 ns budget on purpose. The chip counts the
# budget from the late mean arrival of the flat block with no load on the
# pin, and this timing from the early arrival of the reference register with
# 20 fF, which reads up to 0.37 ns more slack (slow corner). The rest is kept
# for the chip.
set output_hold 0.42

# Antennas
set_input_delay  {*}$core -max 3.9 [get_ports ant*]
set_input_delay  {*}$core -min 0.0 [get_ports ant*]

# User spectra
set_input_delay  {*}$core -max 4.3 [get_ports {usr_data* usr_user* usr_pair* usr_valid}]
set_input_delay  {*}$core -min 0.0 [get_ports {usr_data* usr_user* usr_pair* usr_valid}]
set_output_delay {*}$core -max 4.3 [get_ports usr_ready]
set_output_delay {*}$core -min [expr {-$output_hold}] [get_ports usr_ready]

# Coefficients
set_input_delay  {*}$core -max 3.5 [get_ports {coef_data* coef_addr* coef_ant* coef_valid}]
set_input_delay  {*}$core -min 0.0 [get_ports {coef_data* coef_addr* coef_ant* coef_valid}]
set_output_delay {*}$core -max 3.5 [get_ports coef_ready]
set_output_delay {*}$core -min [expr {-$output_hold}] [get_ports coef_ready]

# Cleaned samples
set_output_delay {*}$core -max 3.5 [get_ports {out_data* out_valid}]
set_output_delay {*}$core -min [expr {-$output_hold}] [get_ports {out_data* out_valid}]
set_input_delay  {*}$core -max 3.5 [get_ports out_ready]
set_input_delay  {*}$core -min 0.0 [get_ports out_ready]

# Scan chains 0 to 7
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay  {*}$core -min 0.0                         $core_scan_in
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core -min [expr {-$output_hold}]      $core_scan_out

# Partition inputs
set partition_inputs [get_pins {u_part*/ant_* u_part*/dn_* u_part*/frame u_part*/mac_start u_part*/rst_n}]
# The partitions take every input half a period after their mean clock
# arrival, and through their views the top sees only the whole path, which
# has some 3 ns to spare, so the top's own share is bounded here, 1.34 ns
# inside the half period (3.0 ns at 8.68). The timer adds the view's setup at
# the pin to this delay, 0.1 to 0.45 ns at the registered inputs, which
# leaves the top 0.9 ns or more of its half period. At rst_n the view takes
# off the partition's own reset tree, some 1.7 ns, and so asks the top for a
# fast and sharp release. Flat timing, where these pins are hierarchical,
# leaves the bound out and times the whole path.
set partition_bound [expr {0.5 * $core_period - 1.34}]
set_max_delay $partition_bound -ignore_clock_latency -from [get_clocks clk] -to $partition_inputs

# ============================================================================
# Interfaces on pclk
# ============================================================================

# APB
set_input_delay  {*}$apb -max 12.5 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay  {*}$apb -min 0.0  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$apb -max 12.5 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0.0  [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan chain 8
set_input_delay  {*}$apb -max [expr {0.5 * $apb_period}] [get_ports {scan_in[8]}]
set_input_delay  {*}$apb -min 0.0                        [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max [expr {0.5 * $apb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0.0                        [get_ports {scan_out[8]}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n and presetn are asserted at any time and released through synchronizers,
# so only their delay to the first stages is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The release is resynchronized, so a hold check from these pins proves nothing.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ============================================================================
# Crossings between clk and pclk
# ============================================================================

# The acknowledge toggle reaches pclk through a two-stage synchronizer and the
# read data is held until it arrives, so the delay is bounded, not timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The request toggle and the held access reach clk the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks have no phase relation, so hold from clk to pclk is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Nor is hold from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
