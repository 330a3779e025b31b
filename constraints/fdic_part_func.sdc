# ----------------------------------------------------------------------------
# fdic_part_func.sdc
# Antenna partition constraints, functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

# The speed grade's period, passed in by the sign-off configuration and the
# flow (CORE_PERIOD)
set period $::env(CORE_PERIOD)
create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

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

# Test mode is off in functional operation
set_case_analysis 0 [get_ports test_mode]
# Functional mode keeps the scan multiplexers and clock gates on their data
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port drive and load
# ============================================================================

# The drivers are left out while the timing views are written, because a view
# would otherwise count the driver's delay into every arc at the top.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ============================================================================
# Ports on clk
# ============================================================================

# Both sides of the boundary are registered, so each side gets half the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set half [expr {0.5 * $period}]

# Every output holds its old value this long after the mean clock arrival.
# The top's capturing registers sit up to 0.1 ns after the partition's on
# the clock tree, with 5% OCV on the branches they do not share and their
# own hold time and uncertainty on top, and a zero minimum delay left them
# no room.
set output_hold 0.3

# Antenna and down bus
set_input_delay  {*}$core -max $half [get_ports {ant_data* ant_valid}]
set_input_delay  {*}$core -min 0.0   [get_ports {ant_data* ant_valid}]
set_input_delay  {*}$core -max $half [get_ports dn_*]
set_input_delay  {*}$core -min 0.0   [get_ports dn_*]

# Block control
set_input_delay  {*}$core -max $half [get_ports {frame mac_start}]
set_input_delay  {*}$core -min 0.0   [get_ports {frame mac_start}]
set_output_delay {*}$core -max $half [get_ports {fft_done frame_ok fft_exp*}]
set_output_delay {*}$core -min [expr {-$output_hold}] [get_ports {fft_done frame_ok fft_exp*}]

# Result
set_output_delay {*}$core -max $half [get_ports {z_valid z_data*}]
set_output_delay {*}$core -min [expr {-$output_hold}] [get_ports {z_valid z_data*}]

# The top releases rst_n from its reset pipeline on clk, so the pin is timed
# like data and keeps its recovery and removal checks. It arrives 2.0 ns
# before the next edge, which holds the reset tree to about 1.3 ns from the
# pin to the farthest register, against half a period for the data inputs.
# Built to half a period, the tree took 2.5 ns, of which the timing view
# handed 1.7 ns to the top as setup at the pin, and the top's
# partition-input bound had no room for it.
set reset_arrival [expr {$period - 2.0}]
set_input_delay  {*}$core -max $reset_arrival [get_ports rst_n]
set_input_delay  {*}$core -min 0.0   [get_ports rst_n]

# Identity
set_input_delay  {*}$core -max $half [get_ports part_id*]
set_input_delay  {*}$core -min 0.0   [get_ports part_id*]

# Scan
set_input_delay  {*}$core -max $half [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0   [get_ports scan_in*]
set_output_delay {*}$core -max $half [get_ports scan_out*]
set_output_delay {*}$core -min [expr {-$output_hold}] [get_ports scan_out*]
