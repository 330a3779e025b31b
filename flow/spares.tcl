# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell groups for metal-only changes
# ----------------------------------------------------------------------------

# Sourced by a level's placement, which calls spare_groups after the first
# global placement and before the scan chains are stitched, so that each
# spare flop joins a chain by its place as any other flop does.

# ============================================================================
# Groups
# ============================================================================

set spare_prefix spare_g

# Kind and cell, in placing order
set spare_cells {
    flop   sg13g2_sdfrbp_1
    mux2   sg13g2_mux2_1
    aoi21  sg13g2_a21oi_1
    oai21  sg13g2_o21ai_1
    nand2  sg13g2_nand2_1
    nor2   sg13g2_nor2_1
    inv_a  sg13g2_inv_1
    inv_b  sg13g2_inv_1
    buf    sg13g2_buf_2
}

# Group pitch in x and y, um
array set spare_pitch {
    fdic_part {150.0 150.0}
    fdic      {250.0 160.0}
}

# The flop's reset and the single-input cells are tied high and every other
# input low. A tie drives at most the fanout limit of eight pins.
set spare_high_pins {RESET_B inv_a/A inv_b/A buf/A}

# Groups of a clock other than the grid's, placed between the grid's
# groups beside that clock's registers, and their number
array set spare_clock_groups {
    fdic {pclk 4}
}

# ============================================================================
# Placeable area
# ============================================================================

# Rows, blockages and exclusive regions in database units
proc spare_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
    }
    return $rows
}

proc spare_keepouts {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Cells that are fixed before the groups, such as the diodes of unread inputs
proc spare_fixed_cells {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc spare_overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# The row at height y that holds x0 to x1, or an empty string
proc spare_row_at {rows y x0 x1} {
    foreach entry $rows {
        lassign $entry rx0 ry0 rx1 ry1 row
        if {$ry0 == $y && $rx0 <= $x0 && $x1 <= $rx1} {
            return $row
        }
    }
    return ""
}

# ============================================================================
# Clock of a spare flop
# ============================================================================

# The flop takes the clock port of the nearest register, traced back from
# its clock pin through any clock gate or buffer, and is a sink of the tree
# that the builder makes from that port.
proc spare_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            break
        }
        if {[llength [$net getBTerms]] > 0} {
            return $net
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    flow_fail "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc spare_registers {} {
    global spare_prefix
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match $spare_prefix* [$inst getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [string match sg13g2_*lgcp* [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend registers [list $x $y $clock]
    }
    return $registers
}

proc spare_nearest_clock {registers x y} {
    set best 1e18
    set found ""
    foreach register $registers {
        lassign $register rx ry clock
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best} {
            set best  $distance
            set found $clock
        }
    }
    if {$found eq ""} {
        flow_fail "no register to take a spare flop's clock from"
    }
    return [spare_clock_root $found]
}

# ============================================================================
# Creation
# ============================================================================

proc spare_tie {block name master_name} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net  [odb::dbNet_create $block ${name}_net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return [list $inst $net]
}

proc spare_groups {} {
    global spare_prefix spare_cells spare_pitch spare_high_pins spare_clock_groups design_name
    global scan_enable_pin reports_dir
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set unit  [$block getDbUnitsPerMicron]
    lassign $spare_pitch($design_name) pitch_x pitch_y
    set pitch_x [expr {round($pitch_x * $unit)}]
    set pitch_y [expr {round($pitch_y * $unit)}]

    # Cells of a group in two rows, the flop's row and the one above
    set widths {}
    set total 0
    foreach {kind master_name} $spare_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            flow_fail "no spare cell $master_name"
        }
        lappend widths [$master getWidth]
        incr total [$master getWidth]
    }
    set tie_width [[$db findMaster sg13g2_tielo] getWidth]
    incr total [expr {3 * $tie_width}]
    set footprint [expr {$total / 2 + [lindex $widths 0]}]

    # Grid over the rows outside exclusive regions, centred on them
    set rows     [spare_rows]
    set keepouts [spare_keepouts]
    set fixed    [spare_fixed_cells]
    set free {}
    foreach entry $rows {
        lassign $entry x0 y0 x1 y1
        if {![spare_overlaps $x0 $y0 $x1 $y1 $keepouts]} {
            lappend free $entry
        }
    }
    if {[llength $free] == 0} {
        flow_fail "no rows for spare cells"
    }
    set left   [tcl::mathfunc::min {*}[lmap entry $free {lindex $entry 0}]]
    set bottom [tcl::mathfunc::min {*}[lmap entry $free {lindex $entry 1}]]
    set right  [tcl::mathfunc::max {*}[lmap entry $free {lindex $entry 2}]]
    set top    [tcl::mathfunc::max {*}[lmap entry $free {lindex $entry 3}]]
    set row_heights [lsort -integer -unique [lmap entry $rows {lindex $entry 1}]]
    set row_step [expr {[lindex $row_heights 1] - [lindex $row_heights 0]}]
    set columns [expr {($right - $left) / $pitch_x}]
    set lines   [expr {($top - $bottom) / $pitch_y}]
    set origin_x [expr {$left + (($right - $left) - ($columns - 1) * $pitch_x) / 2}]
    set origin_y [expr {$bottom + (($top - $bottom) - ($lines - 1) * $pitch_y) / 2}]

    # Anchors: the flop's row nearest each grid point, where both rows hold
    # the footprint clear of blockages and regions
    set anchors {}
    for {set line 0} {$line < $lines} {incr line} {
        set grid_y [expr {$origin_y + $line * $pitch_y}]
        set y [lindex $row_heights 0]
        foreach height $row_heights {
            if {abs($height - $grid_y) < abs($y - $grid_y)} {
                set y $height
            }
        }
        for {set column 0} {$column < $columns} {incr column} {
            set x0 [expr {$origin_x + $column * $pitch_x - $footprint / 2}]
            set x1 [expr {$x0 + $footprint}]
            set lower [spare_row_at $rows $y $x0 $x1]
            set upper [spare_row_at $rows [expr {$y + $row_step}] $x0 $x1]
            if {$lower eq "" || $upper eq ""
                    || [spare_overlaps $x0 $y $x1 [expr {$y + 2 * $row_step}] [concat $keepouts $fixed]]} {
                continue
            }
            lappend anchors [list $x0 $lower $upper]
        }
    }
    if {[llength $anchors] == 0} {
        flow_fail "no place for a spare group"
    }

    set registers  [spare_registers]

    # Groups of another clock, on the grid line nearest its registers and
    # midway between the grid's columns, the midpoints nearest the
    # registers first. The band then holds a group every half pitch.
    if {[info exists spare_clock_groups($design_name)]} {
        lassign $spare_clock_groups($design_name) clock_name clock_count
        set clock_port [$block findBTerm $clock_name]
        if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
            flow_fail "no clock port $clock_name for spare groups"
        }
        set clock_net [$clock_port getNet]
        set members {}
        foreach register $registers {
            lassign $register rx ry clock
            if {[spare_clock_root $clock] eq $clock_net} {
                lappend members [list $rx $ry]
            }
        }
        if {[llength $members] == 0} {
            flow_fail "no register of $clock_name to place its spare groups beside"
        }
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set mean_x [expr {$sum_x / [llength $members]}]
        set mean_y [expr {$sum_y / [llength $members]}]
        set line [expr {max(0, min($lines - 1, round(($mean_y - $origin_y) / double($pitch_y))))}]
        set grid_y [expr {$origin_y + $line * $pitch_y}]
        set start_y [lindex $row_heights 0]
        foreach height $row_heights {
            if {abs($height - $grid_y) < abs($start_y - $grid_y)} {
                set start_y $height
            }
        }
        set midpoints {}
        for {set column 0} {$column < $columns - 1} {incr column} {
            lappend midpoints [expr {$origin_x + ($column + 0.5) * $pitch_x}]
        }
        set nearest [lsort -real -index 0 [lmap midpoint $midpoints {list [expr {abs($midpoint - $mean_x)}] $midpoint}]]
        set midpoints [lsort -real [lmap entry [lrange $nearest 0 [expr {$clock_count - 1}]] {lindex $entry 1}]]
        set taken [concat $fixed [lmap anchor $anchors {
            lassign $anchor ax0 alower
            list $ax0 [[$alower getBBox] yMin] [expr {$ax0 + $footprint}] [expr {[[$alower getBBox] yMin] + 2 * $row_step}]
        }]]
        foreach midpoint $midpoints {
            set x0 [expr {round($midpoint - $footprint / 2.0)}]
            set x1 [expr {$x0 + $footprint}]
            set placed 0
            for {set y $start_y} {$y < $start_y + 40 * $row_step} {incr y [expr {2 * $row_step}]} {
                set lower [spare_row_at $rows $y $x0 $x1]
                set upper [spare_row_at $rows [expr {$y + $row_step}] $x0 $x1]
                set y1 [expr {$y + 2 * $row_step}]
                if {$lower ne "" && $upper ne "" && ![spare_overlaps $x0 $y $x1 $y1 $keepouts]
                        && ![spare_overlaps $x0 $y $x1 $y1 $taken]} {
                    lappend anchors [list $x0 $lower $upper $clock_net]
                    lappend taken [list $x0 $y $x1 $y1]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                flow_fail "no place for a spare group of $clock_name at x [expr {$midpoint / double($unit)}]"
            }
        }
    }

    set enable_net [[$block findBTerm scan_en] getNet]
    set group 0
    foreach anchor $anchors {
        lassign $anchor x0 lower upper group_clock
        set name [format "%s%02d" $spare_prefix [incr group]]

        # Ties
        set lows  {}
        foreach suffix {a b} {
            lappend lows {*}[spare_tie $block ${name}_tielo_$suffix sg13g2_tielo]
        }
        lassign [spare_tie $block ${name}_tiehi sg13g2_tiehi] high_inst high_net
        set low_loads 0

        # Cells left to right, the lower row first, on the rows' sites
        set members [list {*}[lmap {inst net} $lows {set inst}] $high_inst]
        set cells {}
        foreach {kind master_name} $spare_cells {
            lappend cells [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind] $kind
        }
        set row $lower
        set filled 0
        set x [expr {[[$row getBBox] xMin] + (($x0 - [[$row getBBox] xMin] + [$row getSpacing] - 1) / [$row getSpacing]) * [$row getSpacing]}]
        set row_x $x
        foreach {inst kind} [concat $cells {*}[lmap inst $members {list $inst tie}]] {
            if {$row eq $lower && $filled >= $total / 2} {
                set row $upper
                set x $row_x
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            set width [[$inst getMaster] getWidth]
            incr x $width
            incr filled $width
        }

        # Inputs: clock, scan enable, reset high, the rest high or low
        foreach {inst kind} $cells {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                set pin [$mterm getName]
                if {$kind eq "flop" && $pin eq "CLK" && $group_clock ne ""} {
                    $iterm connect $group_clock
                } elseif {$kind eq "flop" && $pin eq "CLK"} {
                    lassign [$inst getLocation] fx fy
                    $iterm connect [spare_nearest_clock $registers $fx $fy]
                } elseif {$kind eq "flop" && $pin eq $scan_enable_pin} {
                    $iterm connect $enable_net
                } elseif {$kind eq "flop" && $pin eq "SCD"} {
                    continue
                } elseif {$pin in $spare_high_pins || "$kind/$pin" in $spare_high_pins} {
                    $iterm connect $high_net
                } else {
                    $iterm connect [lindex $lows [expr {2 * ($low_loads / 8) + 1}]]
                    incr low_loads
                }
            }
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
        }
        foreach inst $members {
            $inst setDoNotTouch 1
        }
        if {$low_loads > 16} {
            flow_fail "$name has $low_loads low inputs, more than its two ties drive"
        }
    }
    global_connect
    spare_report $reports_dir/spares.rpt
}

# ============================================================================
# Report
# ============================================================================

proc spare_insts {} {
    global spare_prefix
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $spare_prefix* [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc spare_report {file} {
    global spare_prefix design_name
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set insts [spare_insts]
    set kinds [dict create]
    set groups [dict create]
    foreach inst $insts {
        regexp "^${spare_prefix}(\\d+)_(\\S+)\$" [$inst getName] -> group kind
        dict incr kinds "[regsub {_[ab]$} $kind {}] [[$inst getMaster] getName]"
        dict set groups $group 1
    }
    set area  [cell_area $insts]
    set total [cell_area [standard_cells]]
    set report [open $file w]
    puts $report "Spare cells of $design_name: [dict size $groups] groups, [llength $insts] cells, [format %.1f $area] um2, [format %.2f [expr {100.0 * $area / $total}]] % of [format %.0f $total] um2 of cells"
    puts $report ""
    puts $report [format "%-8s %-18s %6s" kind cell count]
    foreach key [lsort [dict keys $kinds]] {
        puts $report [format "%-8s %-18s %6d" {*}$key [dict get $kinds $key]]
    }
    puts $report ""
    puts $report [format "%-22s %-18s %10s %10s %6s %-7s %s" instance cell x y group status clock]
    foreach inst $insts {
        regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> group
        lassign [$inst getLocation] x y
        set clock [$inst findITerm CLK]
        set clock_net [expr {$clock eq "NULL" || [$clock getNet] eq "NULL" ? "-" : [[$clock getNet] getName]}]
        puts $report [format "%-22s %-18s %10.2f %10.2f %6s %-7s %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($unit)}] [expr {$y / double($unit)}] $group [$inst getPlacementStatus] $clock_net]
    }
    close $report
    puts [format "Spares: %d groups, %d cells, %.0f um2, %.2f %% of %.0f um2 of cells, in %s" \
        [dict size $groups] [llength $insts] $area [expr {100.0 * $area / $total}] $total $file]
}

# Placed and routed reports must give each spare the same cell and place
proc spare_compare {placed routed} {
    global spare_prefix
    foreach file [list $placed $routed] {
        if {![file exists $file]} {
            flow_fail "no spare report $file"
        }
        set channel [open $file r]
        set rows($file) {}
        while {[gets $channel line] >= 0} {
            if {[string match $spare_prefix* $line]} {
                lappend rows($file) [lrange $line 0 5]
            }
        }
        close $channel
    }
    if {[llength $rows($placed)] == 0} {
        flow_fail "$placed lists no spare cells"
    }
    foreach first $rows($placed) second $rows($routed) {
        if {$first ne $second} {
            flow_fail "spare cell differs from placement: {$first} placed, {$second} now"
        }
    }
    puts "Spares: [llength $rows($placed)] cells where placement put them"
}
