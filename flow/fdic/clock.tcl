# ----------------------------------------------------------------------------
# clock.tcl
# Top clock tree queries shared by the stages
# ----------------------------------------------------------------------------

# ============================================================================
# Geometry
# ============================================================================

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_centre {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc partition_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "no partition $name"
    }
    return $inst
}

# Clock pin of a partition, the tap of the H-tree
proc tap_iterm {partition} {
    set iterm [[partition_inst $partition] findITerm clk]
    if {$iterm eq "NULL"} {
        flow_fail "$partition has no clk pin"
    }
    return $iterm
}

# Evenly spaced points from one end of a straight leg to the other, the
# first end left out and the far end kept
proc leg_points {x0 y0 x1 y1 spacing} {
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set count  [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
    set points {}
    for {set step 1} {$step <= $count} {incr step} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $step / double($count)}] \
                             [expr {$y0 + ($y1 - $y0) * $step / double($count)}]]
    }
    return $points
}

# ============================================================================
# H-tree names
# ============================================================================

# Buffers of the H-tree are named clk_htree_LEG_N and their output nets
# clk_htree_LEG_N_net. The crossing buffer drives both arms and the top
# branch, and each arm buffer drives two taps.
set htree_prefix       clk_htree_
set htree_cross        clk_htree_cross
set htree_top_net_name clk_top

proc htree_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::htree_prefix* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc htree_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match $::htree_prefix* [$net getName]]} {
            lappend found $net
        }
    }
    return $found
}

# ============================================================================
# Routing set-up
# ============================================================================

# Signal layers and their adjustments; clock nets between buffers of the
# trees keep to Metal5 and TopMetal1
proc top_routing_setup {} {
    global signal_layers layer_adjustment htree_layers
    set_routing_layers -signal $signal_layers -clock $htree_layers
    foreach layer [lsort [array names layer_adjustment]] {
        set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
    }
}

# ============================================================================
# Partition insertion delay from the timing view
# ============================================================================

# Value of a clock tree path table of the view's clk pin, interpolated at the
# given input slew (ns)
proc view_insertion {lib_file timing_type slew} {
    set channel [open $lib_file r]
    set text [read $channel]
    close $channel
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        set start [string first {pin(clk)} $text]
    }
    if {$start < 0} {
        flow_fail "no clk pin in $lib_file"
    }
    set at [string first "timing_type : $timing_type;" $text $start]
    if {$at < 0} {
        flow_fail "no $timing_type arc on clk in $lib_file"
    }
    if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        flow_fail "unreadable $timing_type table in $lib_file"
    }
    set template_at [string first "lu_table_template($template)" $text]
    if {$template_at < 0 || ![regexp -start $template_at {index_1\("([^"]+)"\)} $text -> index]} {
        flow_fail "no template $template in $lib_file"
    }
    set xs [split [string map {" " ""} $index] ,]
    set ys [split [string map {" " ""} $values] ,]
    if {[llength $xs] != [llength $ys] || [llength $xs] < 2} {
        flow_fail "table of $timing_type in $lib_file is not one-dimensional"
    }
    set slew [expr {min(max($slew, [lindex $xs 0]), [lindex $xs end])}]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        if {$slew <= [lindex $xs $i] || $i == [llength $xs] - 1} {
            set x0 [lindex $xs [expr {$i - 1}]]
            set x1 [lindex $xs $i]
            set y0 [lindex $ys [expr {$i - 1}]]
            set y1 [lindex $ys $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
}

proc view_file {corner} {
    if {![info exists ::env(BLOCK_LIB)]} {
        flow_fail "BLOCK_LIB is not set"
    }
    return [string map [list CORNER $corner] $::env(BLOCK_LIB)]
}

# ============================================================================
# Arrivals
# ============================================================================

proc pin_arrival {pin_name} {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
        flow_fail "no pin $pin_name"
    }
    return [get_property $pin arrival_max_rise]
}

proc pin_slew {pin_name} {
    return [get_property [get_pins $pin_name] slew_max_rise]
}

# Register and SRAM clock pins of one clock, the partitions left out
proc own_clock_pins {clock_name} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -cells -clock $clock_name] -filter "is_register_clock==true"] {
        set master [get_property [get_property [get_property $pin instance] liberty_cell] name]
        if {$master ne "fdic_part"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc arrival_stats {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
        return {}
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list [lindex $arrivals 0] $mean [lindex $arrivals end]]
}

# Arrival at each tap, and the partitions' own insertion from the view at
# the slowest tap slew
proc tap_figures {corner} {
    global partition_names
    set arrivals {}
    set slew 0.0
    foreach partition $partition_names {
        lappend arrivals [pin_arrival $partition/clk]
        set slew [expr {max($slew, [pin_slew $partition/clk])}]
    }
    set lib [view_file $corner]
    return [dict create arrivals $arrivals slew $slew \
        inside_min [view_insertion $lib min_clock_tree_path $slew] \
        inside_max [view_insertion $lib max_clock_tree_path $slew]]
}

set partition_names {u_part0 u_part1 u_part2 u_part3}
