# ----------------------------------------------------------------------------
# annotation.tcl
# Loaded nets that the SPEF files leave out
# ----------------------------------------------------------------------------

# A driver that SPEF leaves out is harmless only when its net has no load.
# Netlists newer than their extraction show up here first.
proc unannotated_loaded_nets {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set names {}
    foreach line [split $annotation \n] {
        if {![string match " *" $line]} continue
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend names $name
        }
    }
    return $names
}
