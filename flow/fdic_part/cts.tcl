# ----------------------------------------------------------------------------
# cts.tcl
# Partition clock tree and repair behind it
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 4_place $repair_corners

set_routing_layers -signal $signal_layers
estimate_parasitics -placement
report_corner_timing 4_place

# ============================================================================
# Clock tree
# ============================================================================

clock_tree_synthesis -sink_clustering_size $max_fanout -max_skew $clock_skew_target
set_propagated_clock [all_clocks]
report_cts -out_file $reports_dir/5_cts.cts.rpt

# Port delays follow the tree once it is built
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_corner_timing 5_cts_tree

# ============================================================================
# Repair
# ============================================================================

set before_repair [hold_repair_start]
repair_timing -setup -setup_margin $setup_margin

# Shift paths run flop to flop with no logic, so scan_en is freed while hold
# is repaired, or the shift mode would see them unrepaired.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
hold_repair_count $before_repair 5_cts

detailed_placement
global_connect
check_placement

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
check_constrained
check_macros
check_supplies 5_cts
check_clock_fanout
report_corner_timing 5_cts
report_stage_timing 5_cts

save_stage 5_cts
