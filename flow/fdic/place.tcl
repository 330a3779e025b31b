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
# Far partitions' outputs
# ============================================================================

# The outputs of u_part1 and u_part3 cross the partition below them to the
# south strip, and each gets a buffer where its straight wire leaves that
# partition, in the strip's first row. A far pin then drives about 0.9 mm,
# 0.09 to 0.17 pF of its 0.3 pF limit where the router keeps the wire
# straight. Left to the repair, these buffers went beside the sinks at the
# column channel and drew the wires along the row channel first, which took
# u_part1/z_data[5] to 304.7 fF once extracted. The wires from the far pins
# to these buffers are marked dont_touch, because the repair's estimate
# reads them over the limit. The load repair at global route still buffers
# a few of them at the column channel.
set exit_buffer  sg13g2_buf_4
set exit_buffers {}
set exit_nets    0
foreach {far near} {u_part1 u_part0 u_part3 u_part2} {
    set exit_y [expr {[[[$block findInst $near] getBBox] yMin] / double($unit) - 5.0}]
    foreach iterm [[$block findInst $far] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set box    [$iterm getBBox]
        set exit_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        lappend exit_buffers [insert_buffer -buffer_cell $exit_buffer -net [$net getName] \
            -location [list $exit_x $exit_y] -buffer_name ${far}_exit -net_name ${far}_exit]
        $net setDoNotTouch 1
        incr exit_nets
    }
}
set_dont_touch $exit_buffers
puts "Exit buffers: [llength $exit_buffers] outputs of u_part1 and u_part3, $exit_nets far pin nets kept from the repair"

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
