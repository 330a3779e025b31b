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
puts "Abstract: $lef"
