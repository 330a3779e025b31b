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

# Channels between SRAMs
# The channel between the coefficient and weight SRAMs has neither rows nor
# cells, and placement keeps its south mouth clear, so the Metal2 tracks of
# both need no reserve for pins and keep their whole capacity, as do the
# halos at their ends. With the reserve, the strap column in the mouth kept
# 12 upright tracks and overflowed by one.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels [list [expr {[$box xMin] / double($unit)}] \
        [expr {[$box yMin] / double($unit) - $macro_halo}] [expr {[$box xMax] / double($unit)}] \
        [expr {[$box yMax] / double($unit) + $macro_halo}]]
}
metal2_whole_capacity $channels

# Operand band under the coefficient SRAM
# Both MAC lanes choose their operands from the coefficient SRAM's two half
# words and the weight SRAM, and those wires run east and west in the gcell
# rows under the coefficient SRAM's east half, about 20 to an edge. With the
# reserve an edge there keeps 22 flat tracks, a strap column 19 and the gcell
# row cut by the SRAM's south edge 18. Metal3 keeps its whole capacity over
# the band, from the SRAM's middle to the channel and from 100 um below its
# south edge to a halo above it.
set band_depth 100.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq [lindex $sram_coef 0] && [string match [lindex $sram_coef 1] [$inst getName]]} {
        set coef_box [$inst getBBox]
    }
    if {$master eq [lindex $sram_weight 0] && [string match [lindex $sram_weight 1] [$inst getName]]} {
        set weight_box [$inst getBBox]
    }
}
if {![info exists coef_box] || ![info exists weight_box]} {
    flow_fail "no coefficient or weight SRAM to place the operand band by"
}
set band_x0 [expr {([$coef_box xMin] + [$coef_box xMax]) / 2.0 / $unit}]
set band_x1 [expr {[$weight_box xMin] / double($unit)}]
set band_y0 [expr {[$coef_box yMin] / double($unit) - $band_depth}]
set band_y1 [expr {[$coef_box yMin] / double($unit) + $macro_halo}]
whole_capacity Metal3 [list [list $band_x0 $band_y0 $band_x1 $band_y1]]

# ============================================================================
# Global route
# ============================================================================

# The router writes its congestion report only when edges overflow, and
# otherwise writes the markers of an earlier route again. Before each route
# the report is deleted and the old markers with it, so a route that leaves
# no report had no overflow.
proc clear_overflow {stage} {
    global reports_dir
    file delete -force $reports_dir/$stage.congestion.rpt
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
}

proc route_overflow {stage} {
    global reports_dir
    set file $reports_dir/$stage.congestion.rpt
    if {![file exists $file]} {
        puts "Overflow at $stage: 0 tracks, no congestion report written"
        return 0
    }
    return [report_overflow $file $stage]
}

clear_overflow 6_groute_first
global_route -congestion_report_file $reports_dir/6_groute_first.congestion.rpt -verbose
route_overflow 6_groute_first
estimate_parasitics -global_routing
report_corner_timing 6_groute_first

# ============================================================================
# Repair
# ============================================================================

clear_overflow 6_groute
grt::set_congestion_report_file $reports_dir/6_groute.congestion.rpt
global_route -start_incremental
repair_design
set before_repair [hold_repair_start]
repair_timing -setup -setup_margin $final_setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
hold_repair_count $before_repair 6_groute
detailed_placement
global_connect

# ============================================================================
# Diodes at the inputs
# ============================================================================

# The top's wires into a far partition cross the die on TopMetal1 before
# they reach the pin, so each input gets its own diode here, beside the gate
# nearest the pin. The diodes go in after the repair, which would otherwise
# move them off the port net when it buffers that net.
set block        [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pin_x [[$bterm getBBox] xMin]
    set pin_y [[$bterm getBBox] yMin]
    set nearest ""
    set best 1e18
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest [$load getInst]
        }
    }
    if {$nearest eq ""} continue
    set diode [odb::dbInst_create $block $diode_master input_diode_[incr diodes]]
    $diode setLocation {*}[$nearest getLocation]
    $diode setPlacementStatus PLACED
    foreach iterm [$diode getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            $iterm connect $net
        }
    }
}
puts "Antennas at 6_groute: $diodes diodes at the partition inputs"
detailed_placement
global_connect
global_route -end_incremental
route_overflow 6_groute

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
