# ----------------------------------------------------------------------------
# place.tcl
# Top placement, scan stitching and repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scan/stitch.tcl
source [file dirname [info script]]/../spares.tcl

load_stage 3_grid

set_routing_layers -signal $signal_layers

# ============================================================================
# Clock channel
# ============================================================================

# The column channel between the partitions holds only the H-tree. An
# exclusive region keeps placement and repair out of it, and the H-tree's
# buffers join its group when they are placed.
set block  [ord::get_db_block]
set region [odb::dbRegion_create $block $clock_channel_name]
$region setRegionType EXCLUSIVE
lassign $central_channel channel_x0 channel_x1
set unit [$block getDbUnitsPerMicron]
odb::dbBox_create $region [expr {round($channel_x0 * $unit)}] [[[$block findInst u_part0] getBBox] yMin] \
    [expr {round($channel_x1 * $unit)}] [[[$block findInst u_part1] getBBox] yMax]
odb::dbGroup_create $region $clock_channel_name

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density
spare_groups

scan_stitch $scan_chains
check_constrained
global_placement -incremental -density $place_density
global_connect

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement

# The scan enable is held at 0 by case analysis, which the repair leaves
# alone. Lifting it for the repair gives scan_en its buffer tree, and its
# port buffer. Every switching port gets a buffer of its own, also where it
# meets a register, as sign-off asks.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
repair_setup -placement
detailed_placement
global_connect
check_placement

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
check_constrained
check_macros
check_supplies 4_place
report_stage_timing 4_place
report_scan_enable

save_stage 4_place
write_def $results_dir/4_place.def
write_verilog $results_dir/4_place.v
