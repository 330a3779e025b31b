# ----------------------------------------------------------------------------
# htree_report.tcl
# H-tree taps and legs of the routed top at one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../../flow/fdic/setup.tcl
source [file dirname [info script]]/../../flow/fdic/clock.tcl

set corner   $::env(HTREE_CORNER)
set database $::env(HTREE_DATABASE)
set spef     $::env(HTREE_SPEF)
set report   $::env(HTREE_REPORT)
set limit    [expr {[info exists ::env(HTREE_SPREAD_LIMIT)] ? $::env(HTREE_SPREAD_LIMIT) : $tap_spread_limit}]

proc fail {text} {
    puts "FAIL htree $::corner: $text"
    exit 1
}

foreach file [list $database $spef $::env(SDC_FILE)] {
    if {![file readable $file]} { fail "no input $file" }
}

read_libraries $corner
read_db $database
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
if {[catch {read_spef $spef} message]} { fail "unreadable SPEF: $message" }

# The tree is measured without the derates, as the clock budget counts OCV
# apart on the unshared branches.
unset_timing_derate

set block [ord::get_db_block]
set lines {}

# ============================================================================
# Taps
# ============================================================================

set top_net [$block findNet $htree_top_net_name]
if {$top_net eq "NULL"} { fail "no net $htree_top_net_name" }
set top_root ""
foreach iterm [$top_net getITerms] {
    if {[$iterm isOutputSignal]} { set top_root "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}
if {$top_root eq ""} { fail "$htree_top_net_name has no driver" }

lappend lines "H-tree taps at $corner, from the clk pin with the sign-off constraints' port driver (ns)" ""
lappend lines [format "%-26s %9s %9s" tap arrival slew]
set arrivals {}
foreach pin [concat [lmap partition $partition_names {string cat $partition /clk}] [list $top_root]] {
    if {[llength [get_pins -quiet $pin]] != 1} { fail "no pin $pin" }
    set arrival [pin_arrival $pin]
    set slew    [pin_slew $pin]
    if {$arrival eq "" || $slew eq ""} { fail "no arrival at $pin" }
    if {$pin ne $top_root} { lappend arrivals $arrival }
    lappend lines [format "%-26s %9.3f %9.3f" $pin $arrival $slew]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
lappend lines "" [format "Spread of the partition taps: %.3f ns, limit %.3f ns" $spread $limit]
lappend lines "The top branch's root ($top_root) feeds the top's own tree and is not one of the balanced taps."

# ============================================================================
# Legs
# ============================================================================

# Routed length of a net by layer, in um, from its wire segments
proc routed_layers {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set box [$shape getBox]
        set long  [expr {max([$box dx], [$box dy])}]
        set short [expr {min([$box dx], [$box dy])}]
        dict incr lengths [[$shape getTechLayer] getName] [expr {$long - $short}]
    }
    return [dict map {layer length} $lengths { microns $length }]
}

proc buffer_names {leg} {
    set found {}
    for {set index 1} {[[ord::get_db_block] findInst $::htree_prefix${leg}_$index] ne "NULL"} {incr index} {
        lappend found $::htree_prefix${leg}_$index
    }
    return $found
}

proc input_net {name} {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [[$iterm getNet] getName] }
    }
    fail "$name has no input net"
}

proc output_net {name} {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [[$iterm getNet] getName] }
    }
    fail "$name has no output net"
}

# Each leg as htree.tcl builds it: its buffers, and the nets that run into
# them. The crossing net feeds both arms and the branch, so it is listed once
# on its own, and each arm ends in the stubs to its two taps.
set root  ${htree_prefix}root
set cross $htree_cross
set legs [list \
    pin      [list $root ${root}_diode]       [list [input_net $root]] \
    west     [buffer_names west]               {} \
    riser    [concat [buffer_names riser] [list $cross]] {} \
    crossing {}                                [list [output_net $cross]] \
    south    [buffer_names south]              [lmap name [buffer_names south] {output_net $name}] \
    north    [buffer_names north]              [lmap name [buffer_names north] {output_net $name}] \
    branch   [buffer_names branch]             {}]

lappend lines "" "H-tree legs at $corner, routed length from the wires (um)" ""
lappend lines [format "%-9s %8s  %-34s %s" leg length layers "nets and buffers"]
foreach {leg buffers nets} $legs {
    if {$leg in {west riser branch}} {
        if {![llength $buffers]} { fail "no buffers on the $leg leg" }
        set nets [lsearch -all -inline -not -exact [lmap name $buffers {input_net $name}] [output_net $cross]]
    }
    if {$leg in {south north} && ![llength $buffers]} { fail "no buffer on the $leg arm" }
    set total 0.0
    set by_layer {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { fail "no net $name" }
        set lengths [routed_layers $net]
        if {![dict size $lengths]} { fail "$name of the $leg leg has no routed wire" }
        dict for {layer length} $lengths {
            dict set by_layer $layer [expr {([dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0.0) + $length}]
            set total [expr {$total + $length}]
        }
    }
    set layer_text [join [lmap item [lsort -real -decreasing -index 1 [lmap {layer length} $by_layer {list $layer $length}]] {
        expr {[lindex $item 1] < 0.5 ? [continue] : [format "%s %.0f" {*}$item]}
    }] ", "]
    set buffer_text [join [lmap name $buffers {format "%s (%s)" $name [[[$block findInst $name] getMaster] getName]}] ", "]
    lappend lines [format "%-9s %8.1f  %-34s nets %s" $leg $total $layer_text [join $nets ", "]]
    if {$buffer_text ne ""} { lappend lines [format "%-9s %8s  %-34s buffers %s" "" "" "" $buffer_text] }
}

# ============================================================================
# Results
# ============================================================================

file mkdir [file dirname $report]
set target [open $report.new w]
puts $target [join $lines "\n"]
close $target
file rename -force $report.new $report
puts [join $lines "\n"]
puts [format "H-tree at %s: taps %s ns, spread %.3f ns, limit %.3f ns" $corner \
    [join [lmap arrival $arrivals {format %.3f $arrival}] " "] $spread $limit]
if {$spread > $limit} {
    fail [format "tap spread %.3f ns over %.3f ns" $spread $limit]
}
