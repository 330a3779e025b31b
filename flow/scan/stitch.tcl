# ----------------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

# Sourced by a level's placement with its scan_chains list: one entry per
# chain, {scan input, scan output, clock, block instance, block chain}, the
# last two for a chain that runs through a hardened block first.

set scan_strip_width 40.0

# A chain ends on a flop whose Q has at most this many loads, so that the
# output port does not tap a distribution net such as a reset pipeline's.
set scan_end_loads 2

# ============================================================================
# Nets and pins
# ============================================================================

proc scan_net_of_iterm {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc scan_port_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        flow_fail "no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_port_$port_name"]
        $bterm connect $net
    }
    return $net
}

# Takes the tie or buffer that holds a net low off it, and the tie behind a
# buffer once nothing else reads it.
proc scan_free_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
            flow_fail "[$net getName] is driven by [$inst getName] ($master), not by a tie"
        }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input_net $inputs {
            if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
                scan_free_net $input_net
            }
            if {[llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
                odb::dbNet_destroy $input_net
            }
        }
    }
}

# ============================================================================
# Order by location
# ============================================================================

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Upright strips, north in the even ones and south in the odd ones, an even
# count of them, so that a chain leaves and ends near the south edge.
proc scan_serpentine {insts strip_width {eastward 1}} {
    if {[llength $insts] == 0} {
        return {}
    }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $insts {
        lappend keyed [concat [scan_centre $inst] $inst]
    }
    set keyed [lsort -integer -index 0 [expr {$eastward ? "-increasing" : "-decreasing"}] $keyed]
    set strips [expr {2 * max(1, round(abs([lindex $keyed end 0] - [lindex $keyed 0 0]) / ($strip_width * $unit) / 2.0))}]
    set per_strip [expr {int(ceil([llength $keyed] / double($strips)))}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $keyed [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        set direction [expr {$strip % 2 == 0 ? "-increasing" : "-decreasing"}]
        foreach member [lsort -integer $direction -index 1 $members] {
            lappend ordered [lindex $member 2]
        }
    }
    return $ordered
}

# Cuts between the bands that rows of SRAMs leave, at the middle of each row
proc scan_band_cuts {} {
    global sram_masters
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters} {
            set box [$inst getBBox]
            lappend spans [list [$box yMin] [$box yMax]]
        }
    }
    set cuts {}
    set low  {}
    set high {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span span_low span_high
        if {$low ne {} && $span_low <= $high} {
            set high [expr {max($high, $span_high)}]
            continue
        }
        if {$low ne {}} {
            lappend cuts [expr {($low + $high) / 2}]
        }
        lassign $span low high
    }
    if {$low ne {}} {
        lappend cuts [expr {($low + $high) / 2}]
    }
    return $cuts
}

# A chain takes the bands between SRAM rows one after the other, south to
# north, in strips west to east and back in turn. Strips that ran the whole
# height crossed an SRAM row once each and crowded the channels beside it.
proc scan_order {insts strip_width} {
    set cuts [scan_band_cuts]
    set bands [lrepeat [expr {[llength $cuts] + 1}] {}]
    foreach inst $insts {
        set y [lindex [scan_centre $inst] 1]
        set band 0
        foreach cut $cuts {
            if {$y >= $cut} {
                incr band
            }
        }
        lset bands $band [concat [lindex $bands $band] [list $inst]]
    }
    set ordered {}
    set eastward 1
    foreach band $bands {
        if {[llength $band] == 0} {
            continue
        }
        set ordered [concat $ordered [scan_serpentine $band $strip_width $eastward]]
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# ============================================================================
# Stitch
# ============================================================================

proc scan_stitch {chains} {
    global scan_strip_width scan_equivalent
    set block [ord::get_db_block]
    set scan_masters {}
    foreach {plain scan} [array get scan_equivalent] {
        lappend scan_masters $scan
    }

    # Scan flops by clock
    set clocks [lsort -unique [lmap chain $chains {lindex $chain 2}]]
    set taken {}
    foreach clock $clocks {
        set flops($clock) {}
        foreach cell [all_registers -clock [get_clocks $clock] -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && [[$inst getMaster] getName] in $scan_masters} {
                lappend flops($clock) $inst
                lappend taken [$inst getName]
            }
        }
    }
    set unchained 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters && [$inst getName] ni $taken} {
            puts "Scan flop on no chain clock: [$inst getName]"
            incr unchained
        }
    }
    if {$unchained > 0} {
        flow_fail "$unchained scan flops are clocked by none of the chain clocks"
    }
    if {[llength $taken] != [llength [lsort -unique $taken]]} {
        flow_fail "scan flops are reached by more than one chain clock"
    }

    foreach clock $clocks {
        # Chains of one clock, west to east by where they enter the level
        set members {}
        foreach chain $chains {
            lassign $chain in_port out_port chain_clock block_inst block_chain
            if {$chain_clock ne $clock} {
                continue
            }
            if {$block_inst ne ""} {
                set entry [$block findInst $block_inst]
                set pin   [$entry findITerm "scan_out\[$block_chain\]"]
                lassign [$pin getAvgXY] found x y
            } else {
                lassign [[$block findBTerm $in_port] getFirstPinLocation] found x y
            }
            lappend members [list $x $chain]
        }
        set members [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]

        # Columns of flops, one for each chain, within one flop of each other
        set by_x [lsort -integer -index 1 [lmap inst $flops($clock) {list $inst [lindex [scan_centre $inst] 0]}]]
        set count [llength $members]
        set total [llength $by_x]
        set columns {}
        for {set index 0} {$index < $count} {incr index} {
            set first [expr {$index * $total / $count}]
            set last  [expr {($index + 1) * $total / $count - 1}]
            lappend columns [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]
        }

        # Every chain must hold a flop that reset clears, to end on. A column
        # of data registers only trades its flop nearest to the next such
        # column for that column's nearest resettable flop.
        for {set index 0} {$index < $count} {incr index} {
            if {[scan_reset_count [lindex $columns $index]] > 0} {
                continue
            }
            set donor -1
            for {set step 1} {$step < $count && $donor < 0} {incr step} {
                foreach other [list [expr {$index + $step}] [expr {$index - $step}]] {
                    if {$other >= 0 && $other < $count && [scan_reset_count [lindex $columns $other]] > 1} {
                        set donor $other
                        break
                    }
                }
            }
            if {$donor < 0} {
                continue
            }
            set mine   [lindex $columns $index]
            set theirs [lindex $columns $donor]
            set given  [expr {$donor > $index ? [lindex $mine end] : [lindex $mine 0]}]
            set range  [expr {$donor > $index ? [lrange $theirs 0 end] : [lreverse $theirs]}]
            foreach inst $range {
                if {[scan_has_reset $inst]} {
                    set taken_back $inst
                    break
                }
            }
            lset columns $index [lreplace $mine [lsearch -exact $mine $given] [lsearch -exact $mine $given] $taken_back]
            lset columns $donor [lreplace $theirs [lsearch -exact $theirs $taken_back] [lsearch -exact $theirs $taken_back] $given]
        }

        for {set index 0} {$index < $count} {incr index} {
            scan_connect_chain [lindex $members $index] [scan_order [lindex $columns $index] $scan_strip_width]
        }
    }
}

proc scan_reset_count {insts} {
    set found 0
    foreach inst $insts {
        incr found [scan_has_reset $inst]
    }
    return $found
}

proc scan_has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Inputs that read a flop's Q before the chain is stitched
proc scan_load_count {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

proc scan_connect_chain {chain order} {
    global scan_data_pin sync_first_stage scan_end_loads
    set block [ord::get_db_block]
    lassign $chain in_port out_port clock block_inst block_chain

    # Chain end
    # The last flop drives scan_out in functional mode too, so it must be
    # one that reset clears, and never a synchronizer's first stage. Of
    # those, the lightly loaded one nearest the output port ends the chain.
    # The bands end in the north, and an end taken from there crossed the
    # top strip to a south-edge port (0.3 ns short in flat timing at 8.138).
    # A chain with no such flop ends on its nearest resettable one.
    lassign [[$block findBTerm $out_port] getFirstPinLocation] found out_x out_y
    set index -1
    foreach load_limit [list $scan_end_loads inf] {
        set nearest {}
        for {set candidate 0} {$candidate < [llength $order]} {incr candidate} {
            set inst [lindex $order $candidate]
            if {![scan_has_reset $inst] || [string match $sync_first_stage [$inst getName]]} {
                continue
            }
            if {[scan_load_count $inst] > $load_limit} {
                continue
            }
            lassign [scan_centre $inst] x y
            set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
            if {$index < 0 || $distance < $nearest} {
                set index $candidate
                set nearest $distance
            }
        }
        if {$index >= 0} {
            break
        }
    }
    if {$index < 0 && [llength $order] > 0} {
        flow_fail "chain $in_port has no flop with a reset to end on"
    }
    if {$index >= 0 && $index < [llength $order] - 1} {
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # Head of the chain
    set in_net [scan_port_net $in_port]
    if {$block_inst ne ""} {
        set entry [$block findInst $block_inst]
        set block_in  [$entry findITerm "scan_in\[$block_chain\]"]
        set block_out [$entry findITerm "scan_out\[$block_chain\]"]
        set held [$block_in getNet]
        if {$held ne "NULL" && $held ne $in_net} {
            $block_in disconnect
            if {[llength [$held getITerms]] + [llength [$held getBTerms]] <= 1} {
                scan_free_net $held
            }
        }
        $block_in connect $in_net
        set previous [scan_net_of_iterm $block_out "scan_${block_inst}_out_$block_chain"]
    } else {
        set previous $in_net
    }

    # Flop to flop
    foreach inst $order {
        [$inst findITerm $scan_data_pin] connect $previous
        set previous [scan_net_of_iterm [$inst findITerm Q] "scan_[$inst getName]_q"]
    }

    # Tail: the output port leaves its tie and reads the last flop
    set out_bterm [$block findBTerm $out_port]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL" && $old_net ne $previous} {
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                flow_fail "$out_port is read inside the level by [[$iterm getInst] getName]"
            }
        }
        $out_bterm disconnect
        scan_free_net $old_net
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $out_bterm connect $previous

    set last [expr {[llength $order] > 0 ? [[lindex $order end] getName] : $block_inst}]
    puts [format "Scan chain %-12s %5d flops of %s%s, last %s" $in_port [llength $order] $clock \
        [expr {$block_inst ne "" ? " after $block_inst chain $block_chain" : ""}] $last]
}
