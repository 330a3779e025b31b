# ----------------------------------------------------------------------------
# route.tcl
# Top detailed route, fill and final database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock.tcl

set ::clock_tree_built 1
load_stage 6_groute $repair_corners

top_routing_setup

# ============================================================================
# Detailed route
# ============================================================================

# A route that has not closed within the time limit stops with violations
# left, and the count below then fails the stage.
detailed_route -output_drc $reports_dir/7_route.drc.rpt \
    -droute_time_limit $route_time_limit -verbose 1

set violations [route_violations $reports_dir/7_route.drc.rpt]
puts "Routing at 7_route: $violations violations after detailed route"
if {$violations > 0} {
    flow_fail "$violations routing violations remain, see $reports_dir/7_route.drc.rpt"
}

set antenna_nets [check_antennas -report_file $reports_dir/7_route.antenna.rpt]
puts "Antennas at 7_route: $antenna_nets nets over the ratio"
if {$antenna_nets > 0} {
    flow_fail "$antenna_nets nets break the antenna rules"
}

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement

# ============================================================================
# Results
# ============================================================================

check_constrained_but_open_inputs
check_macros
check_supplies 7_route
check_clock_fanout

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 7_route
write_def $results_dir/7_route.def
write_verilog $results_dir/7_route.v

# Port delays refer to a register's clock pin, read again on the routed tree
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_checked_sdc $::env(SDC_FILE)
report_corner_timing 7_route
report_stage_timing 7_route
