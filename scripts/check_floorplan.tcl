# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed layout held to the floorplan and scan targets
# ----------------------------------------------------------------------------

# ============================================================================
# Targets
# ============================================================================

set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)

set target(fdic_part,die)          {1520 867}
set target(fdic_part,core)         {1500 847}
set target(fdic_part,margin)       10
set target(fdic_part,utilization)  53.0
set target(fdic_part,util_band)    {52.0 54.0}
set target(fdic_part,signal_top)   Metal5
set target(fdic_part,supply_pins)  TopMetal1
set target(fdic_part,chains)       2
set target(fdic_part,row_gap)      250

set target(fdic,die)               {3100 2480}
set target(fdic,signal_top)        TopMetal1
set target(fdic,supply_pins)       TopMetal2
set target(fdic,chains)            9
set target(fdic,channel)           40
set target(fdic,pins)              368
set target(fdic,pin_first_x)       52.80
set target(fdic,pin_pitch)         8.16
set target(fdic,partitions) {
    u_part0 {10 696}   R0
    u_part1 {10 1603}  R0
    u_part2 {1570 696} MY
    u_part3 {1570 1603} MY
}

set halo_target      10.0
set max_fanout       8
set sync_first_stage {*.stage1$*}
set tm2_wide         5.0
set tm2_run          50.0
set tm2_spacing      5.0
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

# ============================================================================
# Verdicts
# ============================================================================

set failures 0
set passes   0

proc verdict {name ok detail} {
    global failures passes
    if {$ok} {
        incr passes
        puts "PASS $name: $detail"
    } else {
        incr failures
        puts "FAIL $name: $detail"
    }
}

proc finish {} {
    global failures passes level
    if {$failures > 0 || $passes == 0} {
        puts "CHECK FAIL $level: $failures failed, $passes passed"
        exit 1
    }
    puts "CHECK PASS $level: $passes passed"
    exit 0
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc near {a b {tolerance 0.005}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

proc layer_index {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# ============================================================================
# Inputs
# ============================================================================

# The flow's own settings, as the layout scripts read them
source flow/$level/setup.tcl

set placed_db $results_dir/$stage.odb
foreach file [list $placed_db $::env(SDC_FILE)] {
    if {![file readable $file]} {
        verdict inputs 0 "$file is missing"
        finish
    }
}

read_libraries slow
read_db $placed_db
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set macros {}
set srams  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        if {[$master getName] in $sram_masters} {
            lappend srams $inst
        }
    }
}

# ============================================================================
# Die and core
# ============================================================================

lassign $target($level,die) die_width die_height
verdict die [expr {[near [um [$die dx]] $die_width] && [near [um [$die dy]] $die_height]}] \
    [format "%.2f x %.2f um against %s x %s" [um [$die dx]] [um [$die dy]] $die_width $die_height]

if {$level eq "fdic_part"} {
    lassign $target($level,core) core_width core_height
    set margin $target($level,margin)
    # The core's corner is snapped onto the site grid: it may lose up to a
    # site across and a row up and down against the figure.
    set fits [expr {[um [$core xMin]] >= $margin && [um [$core yMin]] >= $margin
        && [um [$die xMax]] - [um [$core xMax]] >= $margin - 1e-6
        && [um [$die yMax]] - [um [$core yMax]] >= $margin - 1e-6
        && [um [$core dx]] >= $core_width - 0.48 && [um [$core dy]] >= $core_height - 2 * 3.78}]
    verdict core $fits [format "%.2f x %.2f um at (%.2f %.2f), figure %s x %s inside a %s um margin" \
        [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]] $core_width $core_height $margin]
}

# ============================================================================
# Utilization at the start
# ============================================================================

# Measured once the scan flops are in, before placement and repair, without
# the tie cells that the flow spreads out of the netlist's two; the rest is
# held on the placed database.
if {$stage eq "2_scan"} {
    if {$level eq "fdic_part"} {
        set area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![string match sg13g2_tie* [$master getName]]} {
                set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
        set percent [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
        lassign $target($level,util_band) low high
        verdict utilization [expr {$percent >= $low && $percent <= $high}] \
            [format "%.1f %% at the start (%.0f um2 of cells and SRAMs), sized for %.1f %%, held within %s to %s %%" \
                $percent $area $target($level,utilization) $low $high]
    }
    finish
}

# ============================================================================
# Macros
# ============================================================================

set overlaps {}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second || [$first getName] > [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[$first getName]/[$second getName]"
        }
    }
}
verdict macro_overlap [expr {[llength $overlaps] == 0}] "[llength $macros] macros, overlapping pairs: [llength $overlaps] $overlaps"

set grid [[ord::get_db_tech] getManufacturingGrid]
set off_grid {}
foreach inst $macros {
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend off_grid [$inst getName]
    }
}
verdict macro_fixed [expr {[llength $off_grid] == 0}] "fixed and on the manufacturing grid; faults: $off_grid"

# Keep-outs: no row and no cell within the halo of a macro
set halo [expr {round($halo_target * $unit) - 1}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
            lappend intruders "row [$row getName] by [$inst getName]"
        }
    }
}
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
        continue
    }
    set c [$cell getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$c xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$c xMax]
                && [$c yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$c yMax]} {
            lappend intruders "cell [$cell getName] by [$inst getName]"
        }
    }
}
verdict keep_out [expr {[llength $intruders] == 0 && $macro_halo >= $halo_target}] \
    "halo $macro_halo um in the flow against $halo_target um; rows or cells inside: [llength $intruders] [lrange $intruders 0 4]"

# ============================================================================
# Macro places and orientations
# ============================================================================

proc by_master {insts name} {
    return [lmap inst $insts {expr {[[$inst getMaster] getName] eq $name ? $inst : [continue]}}]
}

if {$level eq "fdic_part"} {
    set north  [by_master $srams RM_IHPSG13_2P_256x32_c2_bm_bist]
    set second [concat [by_master $srams RM_IHPSG13_1P_512x64_c2_bm_bist] [by_master $srams RM_IHPSG13_1P_256x32_c2_bm_bist]]
    set orients [lsort -unique [lmap inst $srams {$inst getOrient}]]
    verdict sram_orientation [expr {$orients eq "R0" && [llength $srams] == 4}] \
        "[llength $srams] SRAMs in [join $orients ,], pins facing south"

    set tops [lmap inst $north {um [[$inst getBBox] yMax]}]
    set flush [expr {[llength $north] == 2 && [near [lindex $tops 0] [lindex $tops 1] 0.42]
        && [um [$core yMax]] - [lindex $tops 0] < 0.42 + 1e-6}]
    verdict north_row $flush "sample and transform memories side by side, tops at [join $tops ,] um, core top [um [$core yMax]] um"

    set second_tops [lmap inst $second {um [[$inst getBBox] yMax]}]
    set lowest_north [tcl::mathfunc::min {*}[lmap inst $north {um [[$inst getBBox] yMin]}]]
    set west [tcl::mathfunc::min {*}[lmap inst $second {um [[$inst getBBox] xMin]}]]
    set east [tcl::mathfunc::max {*}[lmap inst $second {um [[$inst getBBox] xMax]}]]
    set gap  [expr {max($west - [um [$core xMin]], [um [$core xMax]] - $east)}]
    set row_ok [expr {[llength $second] == 2 && [near [lindex $second_tops 0] [lindex $second_tops 1] 0.42]
        && [lindex $second_tops 0] < $lowest_north && $gap >= $target($level,row_gap) - 0.5}]
    verdict second_row $row_ok [format "coefficient and weight memories below the FFT band, gap %.2f um at one side" $gap]
} else {
    set orients [lsort -unique [lmap inst $srams {$inst getOrient}]]
    set bottoms [lsort -unique [lmap inst $srams {[$inst getBBox] yMin}]]
    set in_row [expr {[llength $srams] == 4 && $orients eq "MX" && [llength $bottoms] == 1
        && [lindex $bottoms 0] == [$core yMin]}]
    verdict sram_row $in_row "[llength $srams] SRAMs in one row on the core's south edge, in [join $orients ,], pins facing north"

    set placed_ok 1
    set placed_text {}
    foreach {name origin orientation} $target($level,partitions) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set placed_ok 0
            lappend placed_text "$name missing"
            continue
        }
        set box [$inst getBBox]
        lassign $origin x y
        if {![near [um [$box xMin]] $x] || ![near [um [$box yMin]] $y] || [$inst getOrient] ne $orientation
                || [[$inst getMaster] getName] ne "fdic_part"} {
            set placed_ok 0
        }
        lappend placed_text "$name ([um [$box xMin]] [um [$box yMin]]) [$inst getOrient]"
    }
    verdict partitions $placed_ok [join $placed_text ", "]

    set part0 [[$block findInst u_part0] getBBox]
    set part1 [[$block findInst u_part1] getBBox]
    set part2 [[$block findInst u_part2] getBBox]
    set column [um [expr {[$part2 xMin] - [$part0 xMax]}]]
    set row    [um [expr {[$part1 yMin] - [$part0 yMax]}]]
    verdict channels [expr {[near $column $target($level,channel)] && [near $row $target($level,channel)]}] \
        "column $column um, row $row um"
}

# ============================================================================
# Pins
# ============================================================================

set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_ports $bterm
    }
}

proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return ""
    }
    return [lindex [[lindex $pins 0] getBoxes] 0]
}

set max_layer [layer_index $target($level,signal_top)]
if {$level eq "fdic_part"} {
    set wrong {}
    foreach bterm $signal_ports {
        set box [pin_box $bterm]
        if {$box eq ""} {
            lappend wrong "[$bterm getName] unplaced"
            continue
        }
        set layer [[$box getTechLayer] getRoutingLevel]
        if {[$bterm getName] eq "clk"} {
            set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
            set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
            if {[$box xMax] != [$die xMax] || abs($centre - $middle) > $unit || $layer > $max_layer} {
                lappend wrong "clk at ([um [$box xMax]] [um $centre])"
            }
        } elseif {[$box yMin] != [$die yMin] || $layer > $max_layer} {
            lappend wrong "[$bterm getName] at ([um [$box xMin]] [um [$box yMin]])"
        }
    }
    verdict pin_sides [expr {[llength $wrong] == 0}] \
        "[llength $signal_ports] pins on the south edge, clk at the middle of the east edge; misplaced: [llength $wrong] [lrange $wrong 0 4]"
} else {
    # The hub's order is the order in which the top module declares its ports
    set source [open rtl/fdic.v r]
    set text [read $source]
    close $source
    set header [string range $text [string first "module fdic" $text] [string first ");" $text]]
    set order {}
    foreach {match range high low name} [regexp -all -inline {(?:input|output)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)} $header] {
        if {$range eq ""} {
            lappend order $name
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend order "$name\[$bit\]"
            }
        }
    }
    set wrong {}
    set index 0
    foreach name $order {
        set bterm [$block findBTerm $name]
        set box [expr {$bterm eq "NULL" ? "" : [pin_box $bterm]}]
        set want [expr {$target($level,pin_first_x) + $target($level,pin_pitch) * $index}]
        if {$box eq ""} {
            lappend wrong "$name unplaced"
        } else {
            set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {![near $centre $want] || [$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                lappend wrong "$name at [format %.2f $centre], not [format %.2f $want]"
            }
        }
        incr index
    }
    set count_ok [expr {[llength $order] == $target($level,pins) && [llength $signal_ports] == $target($level,pins)}]
    verdict pin_order [expr {$count_ok && [llength $wrong] == 0}] \
        "[llength $order] ports in the hub order, [llength $signal_ports] in the layout, on TopMetal1 at x 52.80 + 8.16 k; misplaced: [llength $wrong] [lrange $wrong 0 4]"

    # Each pin's wire goes north on TopMetal1 over the SRAM row: no supply
    # shape on that layer may stand in its way
    set spacing [[[ord::get_db_tech] findLayer TopMetal1] getSpacing]
    set row_top [tcl::mathfunc::max {*}[lmap inst $srams {expr {[[$inst getBBox] yMax]}}]]
    set blocked {}
    foreach name $order {
        set box [pin_box [$block findBTerm $name]]
        if {$box eq ""} {
            continue
        }
        set x0 [expr {[$box xMin] - $spacing}]
        set x1 [expr {[$box xMax] + $spacing}]
        foreach net_name [list $power_net $ground_net] {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} {
                        continue
                    }
                    if {[$shape xMin] < $x1 && $x0 < [$shape xMax] && [$shape yMin] < $row_top} {
                        lappend blocked $name
                    }
                }
            }
        }
    }
    foreach inst $srams {
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[[$obstruction getTechLayer] getName] eq "TopMetal1"} {
                lappend blocked "[$inst getName] obstructs TopMetal1"
            }
        }
    }
    verdict pin_tracks [expr {[llength $blocked] == 0}] \
        "TopMetal1 free above every pin across the SRAM row; blocked: [llength $blocked] [lrange [lsort -unique $blocked] 0 4]"
}

# ============================================================================
# Routing layers
# ============================================================================

set flow_top [lindex [split $signal_layers -] end]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_layer} {
            incr high_wires
        }
    }
}
verdict signal_layers [expr {[layer_index $flow_top] <= $max_layer && $high_wires == 0}] \
    "flow routes signals on $signal_layers, target up to $target($level,signal_top); wires above it: $high_wires"

set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq $target($level,supply_pins) && $supply_pin_layer eq $target($level,supply_pins)}] \
    "supply pins on [join $supply_layers ,], target $target($level,supply_pins)"

# SRAM supply pins stand upright on Metal4 and need Metal5 stripes over them
set bare {}
foreach inst $srams {
    set box [$inst getBBox]
    foreach net_name [list $power_net $ground_net] {
        set found 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5"
                        && [$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax]
                        && [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]} {
                    set found 1
                }
            }
        }
        if {!$found} {
            lappend bare "[$inst getName] $net_name"
        }
    }
}
verdict sram_straps [expr {[llength $bare] == 0}] "Metal5 stripes of both supplies over every SRAM; missing: $bare"

# ============================================================================
# Partition abstract and TopMetal2 spacing at the top
# ============================================================================

if {$level eq "fdic"} {
    set master [[$block findInst u_part0] getMaster]
    set outline [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        set covered($layer_name) 0.0
    }
    foreach obstruction [$master getObstructions] {
        set layer_name [[$obstruction getTechLayer] getName]
        if {[info exists covered($layer_name)]} {
            set covered($layer_name) [expr {$covered($layer_name) + [um [$obstruction getDX]] * [um [$obstruction getDY]]}]
        }
    }
    set closed 1
    set shares {}
    foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set share [expr {100.0 * $covered($layer_name) / $outline}]
        lappend shares [format "%s %.2f%%" $layer_name $share]
        if {$share < 99.9} {
            set closed 0
        }
    }
    set open_top [expr {$covered(TopMetal1) == 0.0}]
    verdict abstract [expr {$closed && $open_top}] \
        "partition obstructs [join $shares {, }]; TopMetal1 obstruction [format %.0f $covered(TopMetal1)] um2 beyond its straps"

    set wide {}
    foreach net_name [list $power_net $ground_net] {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"
                        && [um [expr {min([$shape getDX], [$shape getDY])}]] > $tm2_wide} {
                    lappend wide [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    set close_pairs 0
    foreach a $wide {
        foreach b $wide {
            if {$a >= $b} {
                continue
            }
            lassign $a ax0 ay0 ax1 ay1
            lassign $b bx0 by0 bx1 by1
            set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
            set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
            set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
            if {($run_x > $tm2_run * $unit && $gap_y >= 0 && $gap_y < $tm2_spacing * $unit)
                    || ($run_y > $tm2_run * $unit && $gap_x >= 0 && $gap_x < $tm2_spacing * $unit)} {
                incr close_pairs
            }
        }
    }
    verdict topmetal2_spacing [expr {$close_pairs == 0}] \
        "[llength $wide] TopMetal2 lines wider than $tm2_wide um, pairs closer than $tm2_spacing um over $tm2_run um: $close_pairs"
}

# ============================================================================
# Scan chains
# ============================================================================

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

# What a chain net reaches next through buffers: scan data pins, a block's
# scan input, or a scan output port
proc chain_hops {net} {
    set hops {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend hops [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SCD"} {
                lappend hops [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend hops [list block $inst $pin]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $hops
}

proc trace_chain {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set flops {}
    set through {}
    for {set step 0} {$step < 100000} {incr step} {
        if {$net eq "NULL"} {
            return [list $flops $through "" "open after [llength $flops] flops"]
        }
        set hops [chain_hops $net]
        if {[llength $hops] != 1} {
            return [list $flops $through "" "[llength $hops] successors after [llength $flops] flops"]
        }
        lassign [lindex $hops 0] kind what pin
        if {$kind eq "port"} {
            return [list $flops $through $what ""]
        } elseif {$kind eq "block"} {
            lappend through "[$what getName]/$pin"
            set net [[$what findITerm [string map {scan_in scan_out} $pin]] getNet]
        } else {
            lappend flops $what
            set net [[$what findITerm Q] getNet]
        }
    }
    return [list $flops $through "" "no end"]
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $inst]} {
        lappend scan_flops [$inst getName]
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_*lgcp* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
verdict full_scan [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"

# Registers of a clock, by their names in the layout
proc clock_registers {clock} {
    set block [ord::get_db_block]
    if {[llength [get_clocks -quiet $clock]] == 0} {
        return {}
    }
    set names {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL"} {
            lappend names [$inst getName]
        }
    }
    return $names
}
set clk_flops  [clock_registers clk]
set pclk_flops [clock_registers pclk]

set chained {}
set lengths {}
for {set chain 0} {$chain < $target($level,chains)} {incr chain} {
    lassign [trace_chain "scan_in\[$chain\]"] flops through end fault
    set names [lmap inst $flops {$inst getName}]
    set chained [concat $chained $names]
    lappend lengths [llength $flops]
    set problems {}
    if {$fault ne ""} {
        lappend problems $fault
    } elseif {$end ne "scan_out\[$chain\]"} {
        lappend problems "ends at $end"
    }
    if {[llength $names] > 0 && [string match $sync_first_stage [lindex $names end]]} {
        lappend problems "ends on the synchronizer stage [lindex $names end]"
    }
    if {$level eq "fdic"} {
        if {$chain < 8} {
            set want [list "u_part[expr {$chain / 2}]/scan_in\[[expr {$chain % 2}]\]"]
            set domain $clk_flops
        } else {
            set want {}
            set domain $pclk_flops
        }
        if {$through ne $want} {
            lappend problems "runs through {$through}, not {$want}"
        }
        set foreign [lmap name $names {expr {$name in $domain ? [continue] : $name}}]
        if {[llength $foreign] > 0} {
            lappend problems "[llength $foreign] flops of another clock"
        }
    }
    verdict chain_$chain [expr {[llength $problems] == 0}] \
        "[llength $flops] flops[expr {$through ne {} ? " after $through" : ""}]; [expr {[llength $problems] ? [join $problems {; }] : {in order to its output}}]"
}

set missing [lmap name $scan_flops {expr {$name in $chained ? [continue] : $name}}]
set doubled [expr {[llength $chained] - [llength [lsort -unique $chained]]}]
verdict chain_cover [expr {[llength $missing] == 0 && $doubled == 0}] \
    "[llength $chained] of [llength $scan_flops] scan flops on a chain, [llength $missing] left out, $doubled twice"

set clock_lengths [expr {$level eq "fdic" ? [lrange $lengths 0 7] : $lengths}]
set spread [expr {[tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths]}]
verdict chain_balance [expr {$spread <= 2}] "own flops per chain [join $lengths ,]"

# scan_en reaches its loads through a buffer tree within the fanout limit
set queue  [list [[$block findBTerm scan_en] getNet]]
set widest 0
set sinks  0
set buffers 0
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } else {
            incr sinks
        }
    }
    set widest [expr {max($widest, $loads)}]
}
verdict scan_enable_tree [expr {$widest <= $max_fanout && $sinks >= [llength $scan_flops]}] \
    "$sinks pins behind $buffers buffers, at most $widest loads a net"

finish
