# ----------------------------------------------------------------------------
# swap_cell.tcl
# Copy of a netlist with one cell of another function
# ----------------------------------------------------------------------------

if {[llength $argv] != 5} {
    puts stderr "usage: tclsh swap_cell.tcl SOURCE TARGET FROM_CELL TO_CELL INSTANCE_PATTERN"
    exit 1
}
lassign $argv source target from_cell to_cell pattern

set input  [open $source r]
set output [open $target w]
set swapped ""

while {[gets $input line] >= 0} {
    if {$swapped eq "" && [regexp "^(\\s*)$from_cell\\s+(\\S+)(.*)$" $line -> indent name rest]
            && [string match $pattern [string trimleft $name \\]]} {
        set line "$indent$to_cell $name$rest"
        set swapped $name
    }
    puts $output $line
}
close $input
close $output

if {$swapped eq ""} {
    puts stderr "swap_cell: no $from_cell matching $pattern in $source"
    file delete $target
    exit 1
}
puts "swap_cell: $swapped is now $to_cell in $target"
