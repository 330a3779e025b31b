# ----------------------------------------------------------------------------
# latency.tcl
# Mean clock arrival at the top's registers, one corner
# ----------------------------------------------------------------------------

set corner    $::env(LIBERTY_CORNER)
set output    $::env(LATENCY_OUT)
set instances $::env(LIBERTY_INSTANCES)
set clocks    {clk pclk}

proc fail {text} {
    puts "FAIL $::corner: $text"
    exit 1
}

# ============================================================================
# Design and parasitics
# ============================================================================

set inputs [list {*}$::env(LIBERTY_LIBS) $::env(LIBERTY_PART_NETLIST) $::env(LIBERTY_TOP_NETLIST) \
    $::env(LIBERTY_TOP_SPEF) $::env(LIBERTY_PART_SPEF) $::env(LIBERTY_SDC)]
set missing [lmap file $inputs { expr {[file readable $file] ? [continue] : $file} }]
if {[llength $missing]} { fail "unreadable input: [join $missing {, }]" }

if {[catch {
    foreach library $::env(LIBERTY_LIBS) { read_liberty $library }
    read_verilog $::env(LIBERTY_PART_NETLIST)
    read_verilog $::env(LIBERTY_TOP_NETLIST)
    link_design fdic

    read_spef $::env(LIBERTY_TOP_SPEF)
    foreach instance $instances {
        read_spef -path $instance $::env(LIBERTY_PART_SPEF)
    }
} message]} {
    fail "unreadable input: [string map {\n { }} $message]"
}

source [file dirname [info script]]/annotation.tcl
set unannotated [unannotated_loaded_nets]
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
}

# ============================================================================
# Constraints
# ============================================================================

# The arrivals are taken without port drivers, as in the timing model, whose
# clock arcs start at an ideal edge on the clock pin.
set ::writing_views    1
set ::clock_tree_built 1

rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set status [catch { read_sdc $::env(LIBERTY_SDC) } message]
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
if {$status} { fail "unreadable constraints: [string map {\n { }} $message]" }

# ============================================================================
# Arrivals
# ============================================================================

# Rising-edge registers, as in the flat arrival table; SRAMs and clock gates
# are no sinks of the tree
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        set cell [get_property $pin instance]
        if {[string match RM_* [get_property $cell ref_name]]} continue
        if {[get_property [get_property $cell liberty_cell] is_clock_gate]} continue
        lappend sinks $pin
    }
    return $sinks
}

set lines {}
foreach clock $clocks {
    set sinks [clock_sinks $clock]
    if {![llength $sinks]} { fail "no register on $clock" }
    set early 0.0
    set late  0.0
    foreach pin $sinks {
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        set late  [expr {$late + [get_property $pin arrival_max_rise]}]
    }
    set early [expr {$early / [llength $sinks]}]
    set late  [expr {$late / [llength $sinks]}]
    if {!($early > 0 && $late >= $early && $late < 1e3)} {
        fail "$clock arrivals unusable: early $early, late $late"
    }
    lappend lines [format "%-5s %7.3f %7.3f" $clock $early $late]
    puts [format "Clock latency at %s: %s %d registers, mean early %.3f ns, late %.3f ns" \
        $corner $clock [llength $sinks] $early $late]
}

file mkdir [file dirname $output]
set channel [open $output.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $output.new $output
