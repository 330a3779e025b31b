# ----------------------------------------------------------------------------
# groute.tcl
# Top global route, repair and antennas
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock.tcl

set ::clock_tree_built 1
load_stage 5_cts $repair_corners

set block [ord::get_db_block]
set db    [ord::get_db]
set unit  [$block getDbUnitsPerMicron]

top_routing_setup

# ============================================================================
# Metal2 along the SRAM pins and up the column channel
# ============================================================================

# The SRAMs' pins lie on Metal2 at a 0.51 um pitch along their north edge,
# up to 14 in one gcell, and each needs its own Metal2 drop through the halo.
# The reserve that Metal2 keeps elsewhere left 5 tracks there and overflowed,
# so the band from the pins to the first row of cells above the halo keeps
# its whole capacity. So does the column channel between the partitions,
# halo included, which holds no cells but the H-tree's buffers, and where
# the reserve left the far partitions' wires short by a track.
set sram_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
    }
}
set band_low  [expr {$sram_top / double($unit) - $row_height}]
set band_high [expr {$sram_top / double($unit) + $macro_halo + 2 * $row_height}]
lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign $central_channel channel_x0 channel_x1
set channel_y0 [expr {[[[partition_inst u_part0] getBBox] yMin] / double($unit) - $macro_halo}]
set channel_y1 [expr {[[[partition_inst u_part1] getBBox] yMax] / double($unit)}]
metal2_whole_capacity [list [list $die_x0 $band_low $die_x1 $band_high] \
    [list $channel_x0 $channel_y0 $channel_x1 $channel_y1]]

# Wires from the SRAM pins turn east and west on Metal3 in the rows above
# the halos, from the IFFT memories' edge up past the spectrum banks' band.
# Metal3's reserve left single tracks over there, above the IFFT memories and
# at bank 1's west end, once the top's own paths were repaired in full, so
# that band keeps Metal3's whole capacity too.
set sram_low $sram_top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set sram_low [expr {min($sram_low, [[$inst getBBox] yMax])}]
    }
}
whole_capacity Metal3 [list [list $die_x0 [expr {$sram_low / double($unit) - $row_height}] \
    $die_x1 [expr {$band_high + 2 * $row_height}]]]

# ============================================================================
# Metal5 over the register map's logic
# ============================================================================

# The APB bridge, the register file and the output stage hold the logic that
# a metal-only change of the register map draws again, and the spare plan
# refuses a net with wiring above Metal4 that it must draw again
# (specification, section 13.7). The first layout at 8.138 ns took
# u_apb_bridge.hold_write and an output FIFO net onto Metal5 there, which
# blocked the top's planning case. A cut in the global router's capacity
# there left the net on Metal5 all the same, so Metal5 over that logic is
# closed by routing obstructions, apart from a band for the clock trunk,
# and the tree's own nets there take TopMetal1.
set map_x0 $die_x1
set map_y0 $die_y1
set map_x1 $die_x0
set map_y1 $die_y0
foreach inst [$block getInsts] {
    if {[regexp {^u_(apb_bridge|regs|output)\.} [$inst getName]]} {
        set box [$inst getBBox]
        set map_x0 [expr {min($map_x0, [$box xMin] / double($unit))}]
        set map_y0 [expr {min($map_y0, [$box yMin] / double($unit))}]
        set map_x1 [expr {max($map_x1, [$box xMax] / double($unit))}]
        set map_y1 [expr {max($map_y1, [$box yMax] / double($unit))}]
    }
}
if {$map_x1 <= $map_x0} {
    flow_fail "no cells of the APB bridge, the register file or the output stage"
}

# The repair's buffers into that logic stand just outside its cells, and one
# of them took the bridge's error net onto Metal5 4 um above them, so the
# closed area reaches five rows further west, east and north. Its south edge
# stays, because the Metal5 straps of the SRAM row lie below it.
set map_margin [expr {5 * $row_height}]
set map_x0 [expr {$map_x0 - $map_margin}]
set map_x1 [expr {$map_x1 + $map_margin}]
set map_y1 [expr {$map_y1 + $map_margin}]
set trunk_low  $die_y1
set trunk_high $die_y0
foreach inst [htree_insts] {
    if {[regexp {_(root|west_[0-9]+)$} [$inst getName]]} {
        set box [$inst getBBox]
        set trunk_low  [expr {min($trunk_low, [$box yMin] / double($unit))}]
        set trunk_high [expr {max($trunk_high, [$box yMax] / double($unit))}]
    }
}
if {$trunk_high <= $trunk_low} {
    flow_fail "no buffers of the clock trunk"
}

# The band is one Metal5 track in the middle of the trunk buffers' rows and
# 1.5 pitches either side, which holds the trunk at its double width and
# spacing and no signal beside it. A band of two rows more either side let
# the bridge's read data and error nets onto Metal5 there, which blocked
# the top's planning case.
set metal5      [[$db getTech] findLayer Metal5]
set pitch       [expr {[$metal5 getPitch] / double($unit)}]
set trunk_track [expr {round(($trunk_low + $trunk_high) / 2.0 / $pitch) * $pitch}]
set trunk_low   [expr {$trunk_track - 1.5 * $pitch}]
set trunk_high  [expr {$trunk_track + 1.5 * $pitch}]
foreach {low high} [list $map_y0 $trunk_low $trunk_high $map_y1] {
    if {$high > $low} {
        odb::dbObstruction_create $block $metal5 [expr {round($map_x0 * $unit)}] [expr {round($low * $unit)}] \
            [expr {round($map_x1 * $unit)}] [expr {round($high * $unit)}]
        puts [format "Metal5 closed to signals from x %.2f to %.2f um, y %.2f to %.2f um" $map_x0 $map_x1 $low $high]
    }
}

# ============================================================================
# Diodes at the partitions
# ============================================================================

# Each partition input has its own diode inside the partition, and the
# abstract gives its pins their gate and diffusion areas. A partition output
# that reaches a top gate over the die is protected at that gate.
set diode_master [$db findMaster $antenna_cell]

set diodes 0
foreach partition $partition_names {
    foreach iterm [[partition_inst $partition] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                set diode [odb::dbInst_create $block $diode_master antenna_[incr diodes]]
                $diode setLocation {*}[[$load getInst] getLocation]
                $diode setPlacementStatus PLACED
                foreach pin [$diode getITerms] {
                    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                        $pin connect $net
                    }
                }
            }
        }
    }
}
puts "Antennas at 6_groute: $diodes diodes at the top gates that the partitions drive"
global_connect
detailed_placement
check_placement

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

clear_overflow 6_groute_incremental
grt::set_congestion_report_file $reports_dir/6_groute_incremental.congestion.rpt
global_route -start_incremental

# The repair behind the tree moves the buffers of the SRAMs' read data
# towards their capture registers, and the full route below lengthens some
# of those wires again, which left read data pins 6 fF over their 64 fF
# limit once extracted. It also took a partition output of u_part3 down the
# column channel, 25 % longer than estimated here, to 300.1 fF against the
# pin's 300 fF. The repair therefore keeps 30 % of every load limit in hand.
repair_design -cap_margin 30
set before_repair [hold_repair_start]
repair_setup -global_routing
pad_sram_hold
pad_input_hold
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
hold_repair_count $before_repair 6_groute
detailed_placement
global_connect
global_route -end_incremental
route_overflow 6_groute_incremental

# The incremental update leaves the port wires that the repair touched
# crowded along the die's south edge, under the SRAM row. A full route
# spreads them again.
clear_overflow 6_groute
global_route -congestion_report_file $reports_dir/6_groute.congestion.rpt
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

read_checked_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
check_constrained_but_open_inputs
check_supplies 6_groute
check_clock_fanout
report_corner_timing 6_groute
report_stage_timing 6_groute

save_stage 6_groute
