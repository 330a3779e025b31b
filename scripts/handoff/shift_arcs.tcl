# ----------------------------------------------------------------------------
# shift_arcs.tcl
# Copy of a Liberty file with some check arcs shifted
# ----------------------------------------------------------------------------

if {[llength $argv] != 5} {
    puts stderr "usage: tclsh shift_arcs.tcl SOURCE TARGET PIN_PATTERN TIMING_TYPE SHIFT_NS"
    exit 1
}
lassign $argv source target pattern timing_type shift

set input  [open $source r]
set output [open $target w]
set pin ""
set type ""
set in_values 0
set shifted 0

while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set type ""
    }
    if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> name]} {
        set type $name
    }
    if {[regexp {^\s*(rise|fall)_constraint\(} $line] && [string match $pattern $pin] && $type eq $timing_type} {
        set in_values 1
        incr shifted
    }
    if {$in_values && [regexp {"} $line]} {
        set head [string range $line 0 [string first {"} $line]]
        set tail [string range $line [string last {"} $line] end]
        set numbers [split [string range $line [string length $head] end-[string length $tail]] ,]
        set line $head[join [lmap value $numbers { format %.5f [expr {$value + $shift}] }] ,]$tail
        if {[string match {*);*} $tail]} { set in_values 0 }
    }
    puts $output $line
}
close $input
close $output

if {!$shifted} {
    puts stderr "shift_arcs: no $timing_type arc on a pin matching $pattern in $source"
    file delete $target
    exit 1
}
puts "shift_arcs: $shifted $timing_type tables of $pattern shifted by $shift ns into $target"
