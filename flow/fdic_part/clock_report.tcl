# ----------------------------------------------------------------------------
# clock_report.tcl
# Partition clock insertion delay and skew at one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set stage  $::env(STAGE)
set corner $::env(CORNER)

read_libraries $corner
read_db $results_dir/$stage.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
source $rc_script
if {$stage eq "7_route"} {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Arrivals
# ============================================================================

# The tree is measured without the derates, which the skew budget leaves to
# the variation that it counts apart.
unset_timing_derate

set file [open $reports_dir/${stage}_clock_$corner.rpt w]
set all_arrivals {}
foreach kind {registers SRAMs} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_register_clock==true"] {
        set is_sram [string match RM_IHPSG13_* [get_property [get_property [get_property $pin instance] liberty_cell] name]]
        if {($kind eq "SRAMs") != $is_sram} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        puts $file [format "%-70s %8.3f" [get_full_name $pin] $arrival]
    }
    if {[llength $arrivals] == 0} {
        flow_fail "no clock pins of $kind found"
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "Clock at %s %s, %d %s: insertion min %.3f, mean %.3f, max %.3f ns, spread %.3f ns" \
        $stage $corner [llength $arrivals] $kind [lindex $arrivals 0] $mean [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    set all_arrivals [concat $all_arrivals $arrivals]
}
close $file

set all_arrivals [lsort -real $all_arrivals]
set skew [expr {[lindex $all_arrivals end] - [lindex $all_arrivals 0]}]
puts [format "Clock at %s %s: skew %.3f ns over every register and SRAM, limit %.3f ns" \
    $stage $corner $skew $clock_skew_limit]

# Derated skew between registers that share a path, for comparison
read_checked_sdc $::env(SDC_FILE)
report_clock_skew -digits 3 >> $reports_dir/${stage}_clock_$corner.rpt
report_clock_latency -digits 3 >> $reports_dir/${stage}_clock_$corner.rpt

if {$skew > $clock_skew_limit} {
    flow_fail [format "clock skew of %.3f ns at %s is over %.3f ns" $skew $corner $clock_skew_limit]
}
