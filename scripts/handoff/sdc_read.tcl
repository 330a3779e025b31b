# ----------------------------------------------------------------------------
# sdc_read.tcl
# Block constraints read by the timer on the routed top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../../flow/fdic/setup.tcl

set database $::env(SDC_DATABASE)
foreach file [list $database $::env(SDC_FILE)] {
    if {![file readable $file]} {
        puts "FAIL sdc: no input $file"
        exit 1
    }
}

read_libraries slow
read_db $database
read_checked_sdc $::env(SDC_FILE)
check_constrained_but_open_inputs
puts "SDC read: $::env(SDC_FILE), [llength [all_clocks]] clocks, every query matched"
