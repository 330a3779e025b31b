# ----------------------------------------------------------------------------
# abstract.tcl
# Partition abstract for the top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_libraries slow
read_db $results_dir/7_route.odb

set views_dir $results_dir/views
file mkdir $views_dir
set raw_lef   $views_dir/fdic_part.raw.lef
set lef       $views_dir/fdic_part.lef

write_abstract_lef $raw_lef

# ============================================================================
# Obstructions
# ============================================================================

# The obstructions are drawn from the outline rather than from the routed
# shapes, so the top routes nothing through the partition below TopMetal1.
# Metal1 to Metal5 are closed but for a notch at each signal pin, so that the
# top reaches the pins from outside the edge. TopMetal1 stays open between
# the straps, which are supply pins and block it where they lie. The top's
# wires cross there.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set clearance 0.5

proc micron {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

array set notches {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set margin [expr {round($clearance * $unit)}]
            lappend notches([[$box getTechLayer] getName]) [list \
                [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
}

# A layer's obstruction as rectangles: the outline less the notches, cut into
# bands across the notches' spans
proc layer_obstruction {layer_name die notches} {
    set x0 [$die xMin]
    set y0 [$die yMin]
    set x1 [$die xMax]
    set y1 [$die yMax]
    if {[llength $notches] == 0} {
        return [list [list $x0 $y0 $x1 $y1]]
    }
    set ys [list $y0 $y1]
    foreach notch $notches {
        lassign $notch nx0 ny0 nx1 ny1
        lappend ys [expr {max($y0, $ny0)}] [expr {min($y1, $ny1)}]
    }
    set ys [lsort -integer -unique $ys]
    set rects {}
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
        set cuts {}
        foreach notch $notches {
            lassign $notch nx0 ny0 nx1 ny1
            if {$ny0 < $high && $ny1 > $low} {
                lappend cuts [list [expr {max($x0, $nx0)}] [expr {min($x1, $nx1)}]]
            }
        }
        set x $x0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cx0 cx1
            if {$cx0 > $x} {
                lappend rects [list $x $low $cx0 $high]
            }
            set x [expr {max($x, $cx1)}]
        }
        if {$x < $x1} {
            lappend rects [list $x $low $x1 $high]
        }
    }
    return $rects
}

# ============================================================================
# Abstract
# ============================================================================

set source [open $raw_lef r]
set lines  [split [read $source] "\n"]
close $source

set target [open $lef w]
set in_obstruction 0
foreach line $lines {
    if {[string trim $line] eq "OBS"} {
        set in_obstruction 1
        continue
    }
    if {$in_obstruction} {
        if {[string trim $line] eq "END"} {
            set in_obstruction 0
        }
        continue
    }
    if {[string trim $line] eq "END $design_name"} {
        puts $target "  OBS"
        foreach layer_name $lower_layers {
            set layer_notches [expr {[info exists notches($layer_name)] ? $notches($layer_name) : {}}]
            puts $target "    LAYER $layer_name ;"
            foreach rect [layer_obstruction $layer_name $die $layer_notches] {
                puts $target "      RECT [join [lmap value $rect {micron $value}] { }] ;"
            }
        }
        puts $target "  END"
    }
    puts $target $line
}
close $target
file delete $raw_lef

# ============================================================================
# Antenna areas of the pins
# ============================================================================

# The top's repair and check judge a net across the edge by the gate and
# diffusion areas that the abstract gives its pin. Each signal pin must carry
# the sums over the cells on its net inside, so a pin without them, or with
# other values, fails the stage.
proc cell_antenna_areas {lef_file} {
    set areas [dict create]
    set channel [open $lef_file r]
    while {[gets $channel line] >= 0} {
        set words [string trim $line]
        switch -glob -- $words {
            "MACRO *"           { set macro [lindex $words 1] }
            "PIN *"             { set pin [lindex $words 1] }
            "ANTENNAGATEAREA *" { dict set areas $macro/$pin gate [lindex $words 1] }
            "ANTENNADIFFAREA *" { dict set areas $macro/$pin diff [lindex $words 1] }
        }
    }
    close $channel
    return $areas
}

proc abstract_antenna_areas {lef_file} {
    set areas [dict create]
    set channel [open $lef_file r]
    set pin ""
    while {[gets $channel line] >= 0} {
        set words [string trim $line]
        switch -glob -- $words {
            "PIN *"             { set pin [lindex $words 1]; dict set areas $pin {} }
            "END *"             { if {[lindex $words 1] eq $pin} { set pin "" } }
            "ANTENNAGATEAREA *" { if {$pin ne ""} { dict set areas $pin gate [lindex $words 1] } }
            "ANTENNADIFFAREA *" { if {$pin ne ""} { dict set areas $pin diff [lindex $words 1] } }
        }
    }
    close $channel
    return $areas
}

set cell_areas [cell_antenna_areas $cell_lef]
set pin_areas  [abstract_antenna_areas $lef]
set mismatches {}
set protected  0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set expected [dict create gate 0.0 diff 0.0]
    foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        foreach kind {gate diff} {
            if {[dict exists $cell_areas $key $kind]} {
                dict set expected $kind [expr {[dict get $expected $kind] + [dict get $cell_areas $key $kind]}]
            }
        }
    }
    # An unread input has no gate behind it to protect
    if {[$bterm getIoType] ne "INPUT"} {
        set needed {diff}
    } elseif {[dict get $expected gate] > 0} {
        set needed {gate diff}
    } else {
        set needed {}
    }
    foreach kind $needed {
        if {![dict exists $pin_areas $name $kind]} {
            lappend mismatches "$name has no $kind area"
        } elseif {abs([dict get $pin_areas $name $kind] - [dict get $expected $kind]) > 0.001} {
            lappend mismatches "$name $kind area [dict get $pin_areas $name $kind] against [dict get $expected $kind] um2 on its net"
        }
    }
    if {[$bterm getIoType] eq "INPUT" && [dict get $expected diff] > 0} {
        incr protected
    }
}
puts "Abstract antenna areas: $protected inputs with a diode, [llength $mismatches] pins wrong"
if {[llength $mismatches]} {
    flow_fail "abstract antenna areas: [join [lrange $mismatches 0 9] {; }]"
}
puts "Abstract: $lef"

# ============================================================================
# Spare cells
# ============================================================================

# The abstract holds no cells, so the spare report of the routed partition
# goes beside it, and must list each spare where placement put it.
source [file dirname [info script]]/../spares.tcl
spare_report $views_dir/${design_name}_spares.rpt
spare_compare $reports_dir/spares.rpt $views_dir/${design_name}_spares.rpt
