# ----------------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

# Sourced by a level's placement with its scan_chains list: one entry per
# chain, {scan input, scan output, clock, block instance, block chain}, the
# last two for a chain that runs through a hardened block first.

set scan_strip_width 40.0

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
proc scan_serpentine {insts strip_width} {
    if {[llength $insts] == 0} {
        return {}
    }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $insts {
        lappend keyed [concat [scan_centre $inst] $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set x_min [lindex $keyed 0 0]
    set x_max [lindex $keyed end 0]
    set strips [expr {2 * max(1, round(($x_max - $x_min) / ($strip_width * $unit) / 2.0))}]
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

        # Equal columns of flops, one for each chain
        set by_x [lsort -integer -index 1 [lmap inst $flops($clock) {list $inst [lindex [scan_centre $inst] 0]}]]
        set count [llength $members]
        set per_chain [expr {int(ceil([llength $by_x] / double($count)))}]
        for {set index 0} {$index < $count} {incr index} {
            set column [lmap entry [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]] {lindex $entry 0}]
            scan_connect_chain [lindex $members $index] [scan_serpentine $column $scan_strip_width]
        }
    }
}

proc scan_connect_chain {chain order} {
    global scan_data_pin sync_first_stage
    set block [ord::get_db_block]
    lassign $chain in_port out_port clock block_inst block_chain

    # A chain may not end on a synchronizer's first stage
    if {[llength $order] > 1 && [string match $sync_first_stage [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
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
