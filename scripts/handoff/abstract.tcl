# ----------------------------------------------------------------------------
# abstract.tcl
# Abstract of the canceller for chip integration
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../../flow/fdic/setup.tcl

set database $::env(ABSTRACT_DATABASE)
set lef      $::env(ABSTRACT_OUT)
set notes    $::env(ABSTRACT_NOTES)

# TopMetal2 lines wider than 5 um keep 5 um from their neighbors
set strap_keepout 5.0
set pin_clearance 0.5
set closed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set upper_layer   TopMetal2

proc fail {text} {
    puts "FAIL abstract: $text"
    exit 1
}

if {![file readable $database]} { fail "no database $database" }
read_libraries slow
read_db $database

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set raw   $lef.raw
write_abstract_lef $raw

proc micron {value} {
    return [format %.3f [expr {$value / double($::unit)}]]
}

# ============================================================================
# Shapes of the layout
# ============================================================================

# Notches at the signal pins, by layer
array set notches {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set margin [expr {round($pin_clearance * $unit)}]
            lappend notches([[$box getTechLayer] getName]) [list \
                [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
}

# Everything the top draws on TopMetal2: supply straps, which are its pins,
# and any other wire, which is obstructed itself
set upper_shapes {}
set upper_wires  {}
set upper_nets   {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq $upper_layer} {
                lappend upper_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend upper_nets [$net getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] eq $upper_layer} {
            set box [$shape getBox]
            lappend upper_wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {![llength $upper_shapes]} { fail "no $upper_layer shapes, so the supply straps are missing" }
puts "Abstract: [llength $upper_shapes] $upper_layer supply shapes, [llength $upper_wires] signal wire shapes"

# ============================================================================
# Obstructions
# ============================================================================

# The outline less the notches, cut into bands across the notches' spans
proc closed_layer {notches} {
    global die
    set x0 [$die xMin]
    set y0 [$die yMin]
    set x1 [$die xMax]
    set y1 [$die yMax]
    set edges [list $y0 $y1]
    foreach notch $notches {
        lappend edges [expr {max($y0, [lindex $notch 1])}] [expr {min($y1, [lindex $notch 3])}]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set cuts {}
        foreach notch $notches {
            lassign $notch nx0 ny0 nx1 ny1
            if {$ny0 < $high && $ny1 > $low} {
                lappend cuts [list [expr {max($x0, $nx0)}] [expr {min($x1, $nx1)}]]
            }
        }
        set x $x0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut0 cut1
            if {$cut0 > $x} { lappend rects [list $x $low $cut0 $high] }
            set x [expr {max($x, $cut1)}]
        }
        if {$x < $x1} { lappend rects [list $x $low $x1 $high] }
    }
    return $rects
}

# The keep-out ring of each shape, clipped to the outline; the shape itself
# stays a pin, so that the chip's straps abut it at the edges.
proc keepout_ring {shapes distance} {
    global die unit
    set gap [expr {round($distance * $unit)}]
    set rects {}
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set outer [list [expr {max([$die xMin], $x0 - $gap)}] [expr {max([$die yMin], $y0 - $gap)}] \
                        [expr {min([$die xMax], $x1 + $gap)}] [expr {min([$die yMax], $y1 + $gap)}]]
        lassign $outer ox0 oy0 ox1 oy1
        foreach rect [list [list $ox0 $oy0 $ox1 $y0] [list $ox0 $y1 $ox1 $oy1] \
                           [list $ox0 $y0 $x0 $y1] [list $x1 $y0 $ox1 $y1]] {
            lassign $rect rx0 ry0 rx1 ry1
            if {$rx1 > $rx0 && $ry1 > $ry0} { lappend rects $rect }
        }
    }
    return [lsort -unique $rects]
}

proc grown {shapes distance} {
    global die unit
    set gap [expr {round($distance * $unit)}]
    return [lmap shape $shapes {
        lassign $shape x0 y0 x1 y1
        list [expr {max([$die xMin], $x0 - $gap)}] [expr {max([$die yMin], $y0 - $gap)}] \
             [expr {min([$die xMax], $x1 + $gap)}] [expr {min([$die yMax], $y1 + $gap)}]
    }]
}

# ============================================================================
# Abstract
# ============================================================================

set source [open $raw r]
set lines  [split [read $source] "\n"]
close $source
file delete $raw

set target [open $lef.new w]
set skipping 0
set written 0
foreach line $lines {
    set word [string trim $line]
    if {$word eq "OBS"} {
        set skipping 1
        continue
    }
    if {$skipping} {
        if {$word eq "END"} { set skipping 0 }
        continue
    }
    if {$word eq "END fdic"} {
        puts $target "  OBS"
        foreach layer_name $closed_layers {
            set layer_notches [expr {[info exists notches($layer_name)] ? $notches($layer_name) : {}}]
            puts $target "    LAYER $layer_name ;"
            foreach rect [closed_layer $layer_notches] {
                puts $target "      RECT [join [lmap value $rect {micron $value}] { }] ;"
            }
        }
        puts $target "    LAYER $upper_layer ;"
        foreach rect [concat [keepout_ring $upper_shapes $strap_keepout] [grown $upper_wires $strap_keepout]] {
            puts $target "      RECT [join [lmap value $rect {micron $value}] { }] ;"
        }
        puts $target "  END"
        set written 1
    }
    puts $target $line
}
close $target
if {!$written} { fail "no macro fdic in the abstract" }
file rename -force $lef.new $lef
puts "Abstract: $lef"

# ============================================================================
# Notes
# ============================================================================

# Bands across the whole width that no TopMetal2 shape or keep-out reaches
set gap [expr {round($strap_keepout * $unit)}]
set taken {}
foreach shape [concat $upper_shapes $upper_wires] {
    lappend taken [list [expr {[lindex $shape 1] - $gap}] [expr {[lindex $shape 3] + $gap}]]
}
set bands {}
set low [$die yMin]
foreach span [lsort -integer -index 0 $taken] {
    lassign $span from to
    if {$from > $low} { lappend bands [list $low $from] }
    set low [expr {max($low, $to)}]
}
if {$low < [$die yMax]} { lappend bands [list $low [$die yMax]] }

set strap_area 0.0
foreach shape $upper_shapes {
    lassign $shape x0 y0 x1 y1
    set strap_area [expr {$strap_area + double($x1 - $x0) * ($y1 - $y0)}]
}
set die_area [expr {double([$die dx]) * [$die dy]}]
# The database keeps no density rule, so it is read from the technology LEF
set source [open $tech_lef r]
set tech_text [read $source]
close $source
set start [string first "LAYER $upper_layer\n" $tech_text]
set end   [string first "END $upper_layer" $tech_text $start]
if {$start < 0 || $end < 0
        || ![regexp {MINIMUMDENSITY\s+([\d.]+)} [string range $tech_text $start $end] -> density]} {
    fail "no MINIMUMDENSITY of $upper_layer in $tech_lef"
}

set text {}
lappend text "fdic abstract: layers open to the chip" ""
lappend text "[join [lrange $closed_layers 0 end-1] {, }] and [lindex $closed_layers end] are closed over the whole"
lappend text "outline [micron [$die dx]] x [micron [$die dy]] um, except the access notches of the signal pins"
lappend text "at the south edge ([array names notches], [micron [expr {round($pin_clearance * $unit)}]] um round each pin)."
lappend text ""
lappend text "$upper_layer holds the supply straps, which are the VDD and VSS pins, and"
lappend text "[llength $upper_wires] signal wire shapes. The chip's straps join them at the west and east edges."
lappend text "A chip wire may cross the block on $upper_layer only in the bands below, which"
lappend text "keep $strap_keepout um from every $upper_layer shape of the block. Such a wire couples to the"
lappend text "block's TopMetal1 wires below it (pin wires and the H-tree riser), which the block's"
lappend text "SPEF does not hold, so the chip's extraction must count it."
lappend text ""
lappend text [format "The straps cover %.1f %% of the outline on %s, and the technology asks at least" \
    [expr {100.0 * $strap_area / $die_area}] $upper_layer]
lappend text [format "%.0f %%, so the chip's fill must add %s fill in the open bands." $density $upper_layer]
lappend text "" [format "%-8s %12s %12s %10s" band "y from (um)" "y to (um)" "height"]
set index 0
foreach band $bands {
    lassign $band from to
    lappend text [format "%-8d %12s %12s %10s" [incr index] [micron $from] [micron $to] [micron [expr {$to - $from}]]]
}
lappend text "" [format "%-8s %-6s %12s %12s %12s %12s" strap net "x from" "y from" "x to" "y to"]
set index 0
foreach shape $upper_shapes net $upper_nets {
    lappend text [format "%-8d %-6s %12s %12s %12s %12s" [incr index] $net {*}[lmap value $shape {micron $value}]]
}
set target [open $notes.new w]
puts $target [join $text "\n"]
close $target
file rename -force $notes.new $notes
puts "Abstract: [llength $bands] open $upper_layer bands, notes in $notes"
