# ----------------------------------------------------------------------------
# clock_report.tcl
# Top tap arrivals, insertion delay and flat skew at one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock.tcl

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

# The budgets bind the routed tree. Before routing the estimate of the long
# trunk legs moves the top branch against the taps by up to 0.1 ns, so the
# branch and the flat skew are only reported there; tap spread and
# insertion are held at every stage.
set routed [expr {$stage eq "7_route"}]

# The tree is measured without the derates, which the budget counts apart
# as OCV on the unshared branches.
unset_timing_derate

set file [open $reports_dir/${stage}_clock_$corner.rpt w]
set faults {}

# ============================================================================
# Taps
# ============================================================================

set taps [tap_figures $corner]
set tap_arrivals [dict get $taps arrivals]
foreach partition $partition_names arrival $tap_arrivals {
    puts $file [format "tap %-8s %8.3f ns" $partition $arrival]
}
set tap_min    [tcl::mathfunc::min {*}$tap_arrivals]
set tap_max    [tcl::mathfunc::max {*}$tap_arrivals]
set tap_spread [expr {$tap_max - $tap_min}]
set inside_min [dict get $taps inside_min]
set inside_max [dict get $taps inside_max]
puts [format "Clock at %s %s, taps: %s ns, spread %.3f ns, limit %.3f ns" \
    $stage $corner [join [lmap arrival $tap_arrivals {format %.3f $arrival}] " "] $tap_spread $tap_spread_limit]
puts [format "Clock at %s %s, partition inside from its view at %.3f ns slew: %.3f to %.3f ns" \
    $stage $corner [dict get $taps slew] $inside_min $inside_max]
if {$tap_spread > $tap_spread_limit} {
    lappend faults [format "tap spread %.3f ns" $tap_spread]
}

# ============================================================================
# Top registers
# ============================================================================

# The H-tree stage has no tree below the top branch yet
if {$stage ne "5_htree"} {
    set crossing [pin_arrival $htree_cross/X]
    set all_min [expr {$tap_min + $inside_min}]
    set all_max [expr {$tap_max + $inside_max}]
    foreach clock_name {clk pclk} {
        set pins [own_clock_pins $clock_name]
        foreach pin $pins {
            puts $file [format "%-4s %-70s %8.3f" $clock_name [get_full_name $pin] [get_property $pin arrival_max_rise]]
        }
        set stats [arrival_stats $pins]
        if {[llength $stats] == 0} {
            flow_fail "no register clock pins on $clock_name"
        }
        lassign $stats low mean high
        puts [format "Clock at %s %s, %d %s pins of the top: insertion min %.3f, mean %.3f, max %.3f ns, skew %.3f ns" \
            $stage $corner [llength $pins] $clock_name $low $mean $high [expr {$high - $low}]]
        if {$clock_name eq "clk"} {
            set top_min $low
            set top_max $high
            set top_mean $mean
        }
    }

    # The top branch aims at the taps plus the partitions' own insertion
    set target  [expr {($tap_min + $tap_max) / 2.0 + $inside_max}]
    set balance [expr {$top_mean - $target}]
    puts [format "Clock at %s %s, top branch mean %.3f ns against taps plus partition %.3f ns: %+.3f ns, limit %.3f ns" \
        $stage $corner $top_mean $target $balance $branch_balance_limit]
    if {$routed && abs($balance) > $branch_balance_limit} {
        lappend faults [format "top branch off by %+.3f ns" $balance]
    }

    # Flat figures over all five instances. Partition registers count from
    # their tap by the view's range; OCV is taken on the unshared branches,
    # late on one side and early on the other.
    set first     [expr {min($top_min, $all_min)}]
    set last      [expr {max($top_max, $all_max)}]
    set unshared  [expr {$last - $crossing}]
    set ocv       [expr {2 * $ocv_derate * $unshared}]
    set flat_skew [expr {$last - $first + $ocv}]
    puts [format "Clock at %s %s, flat: insertion %.3f ns (limit %.1f), unshared %.3f ns (limit %.1f), skew %.3f + OCV %.3f = %.3f ns (limit %.1f)" \
        $stage $corner $last $insertion_limit $unshared $unshared_limit [expr {$last - $first}] $ocv $flat_skew $flat_skew_limit]
    if {$last > $insertion_limit} {
        lappend faults [format "insertion %.3f ns" $last]
    }
    if {$unshared > $unshared_limit} {
        lappend faults [format "unshared insertion %.3f ns" $unshared]
    }
    if {$routed && $flat_skew > $flat_skew_limit} {
        lappend faults [format "flat skew %.3f ns" $flat_skew]
    }
}
close $file

read_checked_sdc $::env(SDC_FILE)
report_clock_latency -include_internal_latency -digits 3 >> $reports_dir/${stage}_clock_$corner.rpt

if {[llength $faults] > 0} {
    flow_fail "clock budget broken at $stage $corner: [join $faults {, }]"
}
