# ----------------------------------------------------------------------------
# groute.tcl
# Partition global route, repair and antennas
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage 5_cts $repair_corners

set_routing_layers -signal $signal_layers
foreach layer [lsort [array names layer_adjustment]] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# ============================================================================
# Global route
# ============================================================================

global_route -congestion_report_file $reports_dir/6_groute.congestion.rpt -verbose
report_overflow $reports_dir/6_groute.congestion.rpt 6_groute_first
estimate_parasitics -global_routing
report_corner_timing 6_groute_first

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental
repair_design
set before_repair [hold_repair_start]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
hold_repair_count $before_repair 6_groute
detailed_placement
global_connect
global_route -end_incremental
report_overflow $reports_dir/6_groute.congestion.rpt 6_groute

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
check_placement
set antenna_nets [check_antennas -report_file $reports_dir/6_groute.antenna.rpt]
puts "Antennas at 6_groute: $antenna_nets nets over the ratio after repair"

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -global_routing
check_constrained
check_supplies 6_groute
check_clock_fanout
report_corner_timing 6_groute
report_stage_timing 6_groute

save_stage 6_groute
