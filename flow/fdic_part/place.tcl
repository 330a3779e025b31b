# ----------------------------------------------------------------------------
# place.tcl
# Partition placement, scan stitching and repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scan/stitch.tcl
source [file dirname [info script]]/../spares.tcl

load_stage 3_grid

set_routing_layers -signal $signal_layers

# ============================================================================
# Channels between SRAMs
# ============================================================================

# The channel between two SRAMs of a row carries the down bus and the read
# data between the bands. Cells placed in it took the vertical tracks that
# those wires need, so a narrow channel is kept free of cells.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        lappend srams [$inst getBBox]
    }
}
foreach west $srams {
    foreach east $srams {
        set gap    [expr {[$east xMin] - [$west xMax]}]
        set bottom [expr {max([$west yMin], [$east yMin])}]
        set top    [expr {min([$west yMax], [$east yMax])}]
        if {$gap > 0 && $gap < $sram_channel_width * $unit && $top > $bottom} {
            odb::dbBlockage_create $block [$west xMax] $bottom [$east xMin] $top
            puts [format "Channel kept free of cells: x %.2f to %.2f, y %.2f to %.2f" \
                [expr {[$west xMax] / double($unit)}] [expr {[$east xMin] / double($unit)}] \
                [expr {$bottom / double($unit)}] [expr {$top / double($unit)}]]

            # The channel's mouth beside the longer SRAM, where the wires
            # leave it, gets a soft blockage. Placement left it full of the
            # capture registers of both SRAMs, whose wires then overflowed
            # the gcells round the longer SRAM's corner.
            set low  [expr {min([$west yMin], [$east yMin])}]
            if {$bottom - $low > $row_height * $unit} {
                set mouth [odb::dbBlockage_create $block [$west xMax] $low [$east xMin] $bottom]
                $mouth setSoft
                puts [format "Channel mouth kept clear in placement: x %.2f to %.2f, y %.2f to %.2f" \
                    [expr {[$west xMax] / double($unit)}] [expr {[$east xMin] / double($unit)}] \
                    [expr {$low / double($unit)}] [expr {$bottom / double($unit)}]]
            }
        }
    }
}

# ============================================================================
# Global placement
# ============================================================================

# Seed 1 unless a trial names another
set place_seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
global_placement -timing_driven -density $place_density -random_seed $place_seed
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
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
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
