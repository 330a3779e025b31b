# ----------------------------------------------------------------------------
# drop_ports.tcl
# Copy of a netlist without some top outputs
# ----------------------------------------------------------------------------

lassign $argv source target top
set ports [lrange $argv 3 end]

# Netlist
set channel [open $source r]
set text [read $channel]
close $channel

# Port list of the top
if {![regexp -indices -- "module\\s+\\\\?$top\\s*\\(" $text match]} {
    puts stderr "drop_ports: module $top not found in $source"
    exit 1
}
set start [lindex $match 0]
set close [string first ";" $text $start]
set header [string range $text $start $close]

foreach port $ports {
    set found 0
    foreach pattern [list "\\m$port\\s*,\\s*" ",\\s*$port\\M" "\\(\\s*$port\\s*\\)"] \
            replacement [list "" "" "()"] {
        if {[regsub -- $pattern $header $replacement header]} {
            set found 1
            break
        }
    }
    if {!$found} {
        puts stderr "drop_ports: $port is not a port of $top"
        exit 1
    }
}
set text [string replace $text $start $close $header]
set close [expr {$start + [string length $header] - 1}]

# The ports become plain wires, so their drivers stay and only the
# comparison loses them.
set end [string first "endmodule" $text $start]
set body [string range $text $close $end]
foreach port $ports {
    if {![regsub -line -- "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body]} {
        puts stderr "drop_ports: no output declaration of $port"
        exit 1
    }
}
set text [string replace $text $close $end $body]

# Copy
set channel [open $target w]
puts -nonewline $channel $text
close $channel
