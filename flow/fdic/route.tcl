# ----------------------------------------------------------------------------
# route.tcl
# Top detailed route, fill and final database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock.tcl

set ::clock_tree_built 1
load_stage 6_groute $repair_corners

top_routing_setup

# ============================================================================
# Detailed route
# ============================================================================

# A route that has not closed within the time limit stops with violations
# left, and the count below then fails the stage.
detailed_route -output_drc $reports_dir/7_route_first.drc.rpt \
    -droute_time_limit $route_time_limit -verbose 1

# ============================================================================
# Antennas
# ============================================================================

# The detailed router cures antennas only down to the limit itself, which
# left net parts at 199.97 of 200. The routed nets are therefore repaired
# again with a margin of 15 %, five points inside the strict check's bar of
# 90 %, and the route is finished around the new bridges and diodes.
set routed_antenna_margin 15
repair_antennas $antenna_cell -ratio_margin $routed_antenna_margin
global_connect

# The repair leaves a gate whose net reaches it on the upper layers alone,
# such as an input port's buffer under its TopMetal1 pin, which read 199.81
# of 200. Each gate still above the margin gets a diode beside it.
set near_pins [antenna_pins_above $reports_dir/7_route.antenna_near.rpt [expr {1.0 - $routed_antenna_margin / 100.0}]]
foreach entry $near_pins {
    puts "Antennas at 7_route: [lindex $entry 0] at [lindex $entry 1] of [lindex $entry 2] on [lindex $entry 3], diode beside it"
}
puts "Antennas at 7_route: [diodes_beside $near_pins] diodes beside gates above the margin"
detailed_route -output_drc $reports_dir/7_route.drc.rpt \
    -droute_time_limit $route_time_limit -verbose 1

set violations [route_violations $reports_dir/7_route.drc.rpt]
puts "Routing at 7_route: $violations violations after detailed route"
if {$violations > 0} {
    flow_fail "$violations routing violations remain, see $reports_dir/7_route.drc.rpt"
}

set antenna_nets [check_antennas -report_file $reports_dir/7_route.antenna.rpt]
puts "Antennas at 7_route: $antenna_nets nets over the ratio"
if {$antenna_nets > 0} {
    flow_fail "$antenna_nets nets break the antenna rules"
}

# Closest cumulative ratio without a diode, from the full report
set ratio_file $reports_dir/7_route.antenna_ratios.rpt
check_antennas -verbose -report_file $ratio_file
set source  [open $ratio_file r]
set closest 0.0
set where   ""
while {[gets $source line] >= 0} {
    if {[regexp {Pin:\s+(\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {Layer:\s+(\S+)} $line -> layer]} {
        continue
    }
    if {[regexp {Cumulative area ratio:\s+([\d.]+)} $line -> ratio]} {
        continue
    }
    if {[regexp {Required ratio:\s+([\d.]+) \(Cumulative area\)} $line -> limit]
            && $limit > 0 && $ratio / $limit > $closest} {
        set closest [expr {$ratio / $limit}]
        set where   "$ratio of $limit on $layer at $pin"
    }
}
close $source
file delete $ratio_file
puts [format "Antennas at 7_route: closest net part %.1f %% of its limit (%s), margin %d %%" \
    [expr {100.0 * $closest}] $where $routed_antenna_margin]

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement

# ============================================================================
# Results
# ============================================================================

check_constrained_but_open_inputs
check_macros
check_supplies 7_route
check_clock_fanout

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 7_route
write_def $results_dir/7_route.def
write_verilog $results_dir/7_route.v

# Port delays refer to a register's clock pin, read again on the routed tree
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_checked_sdc $::env(SDC_FILE)
report_corner_timing 7_route
report_stage_timing 7_route
