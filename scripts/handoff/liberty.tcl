# ----------------------------------------------------------------------------
# liberty.tcl
# Timing model of the canceller top for one corner
# ----------------------------------------------------------------------------

set corner    $::env(LIBERTY_CORNER)
set output    $::env(LIBERTY_MODEL)
set instances $::env(LIBERTY_INSTANCES)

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
puts "Loaded nets without parasitics: [llength $unannotated]"
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
}

# ============================================================================
# Constraints
# ============================================================================

# The model must leave the port drivers to the chip, because a driver in the
# session is counted into every arc. The top constraints do not test
# ::writing_views yet, so set_driving_cell is made a no-op while they are read.
set ::writing_views    1
set ::clock_tree_built 1
set dropped_drivers    0

rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} { incr ::dropped_drivers }
set status [catch { read_sdc $::env(LIBERTY_SDC) } message]
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
if {$status} { fail "unreadable constraints: [string map {\n { }} $message]" }
puts "Driving cells left out: $dropped_drivers"

# An input with a slew still has a driver
set driven [lmap port [all_inputs] {
    expr {[get_property $port slew_max] > 0 ? [get_full_name $port] : [continue]}
}]
if {[llength $driven]} { fail "[llength $driven] inputs keep a driver, first [lindex $driven 0]" }

# ============================================================================
# Model
# ============================================================================

# Settings of the timer for the model, where the make include gives them
if {[info exists ::env(LIBERTY_SETUP)]} {
    if {[catch { source $::env(LIBERTY_SETUP) } message]} {
        fail "timer settings $::env(LIBERTY_SETUP) not applied: [string map {\n { }} $message]"
    }
    puts "Timer settings: $::env(LIBERTY_SETUP)"
}

file mkdir [file dirname $output]
if {[catch { write_timing_model -library_name $::env(LIBERTY_NAME) -cell_name fdic $output.new } message]} {
    fail "no model: [string map {\n { }} $message]"
}
if {![file exists $output.new] || [file size $output.new] == 0} { fail "the model $output.new is empty" }
file rename -force $output.new $output
puts "Timing model: $output"
