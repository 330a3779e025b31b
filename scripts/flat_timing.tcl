# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its partitions
# ----------------------------------------------------------------------------

# ============================================================================
# Verdict over the corners
# ============================================================================

# Without a timer this script only judges the result files of the corner
# sessions, which are given as arguments.
if {[info commands link_design] eq ""} {
    set failures {}
    set figures {}
    foreach result $argv {
        if {[catch {open $result} channel]} {
            lappend failures "no result [file tail $result]"
            continue
        }
        set finished 0
        while {[gets $channel line] >= 0} {
            switch -- [lindex $line 0] {
                fail   { lappend failures [string range $line 5 end] }
                figure { lappend figures [lrange $line 1 end] }
                done   { set finished 1 }
            }
        }
        close $channel
        if {!$finished} { lappend failures "[file tail $result] unfinished" }
    }
    if {![llength $argv]} { lappend failures "no corner was run" }
    # Each side of every budget goes to the result files, and the summary
    # keeps the worst of them
    set shown {}
    set budget_worst inf
    foreach figure $figures {
        lassign $figure corner name value
        if {[regexp {^u_part[0-9]+_(func|shift)_(setup|hold)_} $name]} {
            if {$value < $budget_worst} { set budget_worst $value; set budget_name "$corner $name" }
        } else {
            lappend shown $figure
        }
    }
    if {$budget_worst ne "inf"} { lappend shown [list worst budget "$budget_worst ($budget_name)"] }
    set summary [join [lmap figure $shown { join $figure " " }] ", "]
    if {[llength $failures]} {
        puts "CHECK FAIL flat_timing: [join $failures {; }]"
        exit 1
    }
    puts "CHECK PASS flat_timing: $summary"
    exit 0
}

# ============================================================================
# Settings
# ============================================================================

set corner      $::env(FLAT_CORNER)
set result_file $::env(FLAT_RESULT)
set instances   $::env(FLAT_INSTANCES)
set clock_name  clk
set insertion_limit [expr {[info exists ::env(FLAT_INSERTION_NS)] ? $::env(FLAT_INSERTION_NS) : 5.1}]
set skew_limit      [expr {[info exists ::env(FLAT_SKEW_NS)] ? $::env(FLAT_SKEW_NS) : 0.7}]
set budget_share    [expr {[info exists ::env(FLAT_BUDGET_SHARE)] ? $::env(FLAT_BUDGET_SHARE) : 0.5}]
set budget_mode     func
set extra_sdc       [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]

# The partition's outputs hold for the time its constraints give them. The
# name differs from the top constraints' own output_hold, which the session
# reads into the same scope and which overwrote it before.
set partition_output_hold ""
if {[info exists ::env(FLAT_PART_SDC)] && ![catch {open $::env(FLAT_PART_SDC)} channel]} {
    regexp -line {^set output_hold\s+([0-9.]+)} [read $channel] -> partition_output_hold
    close $channel
}

file mkdir [file dirname $result_file]
set result [open $result_file w]
fconfigure $result -buffering line

proc fail {text} {
    puts "FAIL $::corner: $text"
    puts $::result "fail $::corner: $text"
}

proc figure {name value} {
    puts $::result [list figure $::corner $name $value]
}

proc ns {value} { format %.3f $value }

if {$partition_output_hold eq ""} {
    fail "unreadable input: no output_hold in the partition constraints"
    exit 1
}

# ============================================================================
# Design and parasitics
# ============================================================================

set missing {}
foreach file [list {*}$::env(FLAT_LIBERTY) $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_NETLIST) \
        $::env(FLAT_TOP_SPEF) {*}$::env(FLAT_PART_SPEFS)] {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $::env(FLAT_PART_SPEFS)] != [llength $instances]} {
    lappend missing "a partition SPEF for each of $instances"
}
if {[llength $missing]} {
    fail "unreadable input: no [join $missing {, no }]"
    exit 1
}

if {[catch {
    foreach library $::env(FLAT_LIBERTY) { read_liberty $library }
    read_verilog $::env(FLAT_PART_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design $::env(FLAT_TOP)

    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $instances spef $::env(FLAT_PART_SPEFS) {
        read_spef -path $instance $spef
    }
} message]} {
    fail "unreadable input: [string map {\n { }} $message]"
    exit 1
}

# A driver that SPEF leaves out is harmless only when its net has no load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { incr unannotated }
}
puts "Loaded nets without parasitics: $unannotated"
if {$unannotated} { fail "$unannotated loaded nets without parasitics" }

# ============================================================================
# Partition boundary
# ============================================================================

# Arrival or slack at a leaf pin, the worse of rise and fall, or empty where
# the pin is not timed
proc pin_time {pin kind side} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${kind}_${side}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e9} { lappend values $value }
    }
    if {![llength $values]} { return "" }
    if {$kind eq "slack" || $side eq "min"} { return [tcl::mathfunc::min {*}$values] }
    return [tcl::mathfunc::max {*}$values]
}

proc timed_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
        if {[string match sg13g2_antenna* [get_property [get_property $pin instance] ref_name]]} continue
        lappend loads $pin
    }
    return $loads
}

proc net_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} { return $pin }
    }
    return ""
}

# Whether a net reaches a top port, directly or through buffers, upstream or
# downstream
proc repeater {cell} {
    set name [get_property $cell ref_name]
    foreach pattern {sg13g2_buf* sg13g2_dlygate* sg13g2_inv*} {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc buffered_port {net upstream} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [get_ports -quiet -of_objects $net]]} { return 1 }
        if {$upstream} {
            set driver [net_driver $net]
            if {$driver eq ""} { return 0 }
            set cell [get_property $driver instance]
            if {![repeater $cell]} { return 0 }
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        } else {
            set next ""
            foreach load [timed_loads $net] {
                set cell [get_property $load instance]
                if {[repeater $cell]} {
                    set next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                }
            }
            if {$next eq ""} { return 0 }
            set net $next
        }
    }
    return 0
}

# {name direction driver loads to_port} for each signal pin of the instance,
# the clock pin left out
proc boundary_crossings {instance} {
    set crossings {}
    foreach pin [get_pins -quiet $instance/*] {
        set direction [get_property $pin direction]
        if {$direction ni {input output} || [get_property $pin lib_pin_name] eq $::clock_name} continue
        set name  [get_full_name $pin]
        set outer [get_nets -quiet -of_objects $pin]
        set inner [get_nets -quiet $name]
        if {$outer eq "" || $inner eq ""} continue
        if {$direction eq "input"} {
            set driver  [net_driver $outer]
            set loads   [timed_loads $inner]
            set to_port [buffered_port $outer 1]
        } else {
            set driver  [net_driver $inner]
            set loads   [timed_loads $outer]
            set to_port [buffered_port $outer 0]
        }
        if {$driver eq "" || ![llength $loads]} continue
        lappend crossings [list $name $direction $driver $loads $to_port]
    }
    return $crossings
}

# ============================================================================
# Modes
# ============================================================================

set ::clock_tree_built 1

foreach {mode sdc} $::env(FLAT_MODES) {
    set_mode $mode
    if {[catch {
        read_sdc $sdc
        if {$extra_sdc ne ""} { read_sdc $extra_sdc }
    } message]} {
        fail "$mode: unreadable constraints: [string map {\n { }} $message]"
        continue
    }

    puts "\n==== $corner $mode ===="

    # Slack and total negative slack
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns  [worst_slack -min]
    set hold_tns  [total_negative_slack -min]
    puts [format "%-10s %10s %10s" "" WNS TNS]
    puts [format "%-10s %10.3f %10.3f" setup $setup_wns $setup_tns]
    puts [format "%-10s %10.3f %10.3f" hold  $hold_wns  $hold_tns]
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
            puts [format "worst %s %8.3f  %s -> %s" $side [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            break
        }
    }
    figure "${mode}_setup_wns" [ns $setup_wns]
    figure "${mode}_hold_wns"  [ns $hold_wns]
    if {$setup_wns < 0} { fail "$mode setup WNS [ns $setup_wns] ns, TNS [ns $setup_tns] ns" }
    if {$hold_wns < 0}  { fail "$mode hold WNS [ns $hold_wns] ns, TNS [ns $hold_tns] ns" }

    # Worst paths across a partition boundary
    set boundary {}
    foreach instance $instances {
        lappend boundary {*}[get_pins -quiet $instance/*]
    }
    foreach side {max min} {
        puts "\nWorst $side paths across a partition boundary"
        set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 5 -endpoint_path_count 1]
        foreach end $ends {
            puts [format "  %8.3f  %s -> %s" [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        if {[llength $ends]} {
            report_checks -through $boundary -path_delay $side -format full_clock_expanded -fields {slew cap fanout}
        }
    }

    # Register clock arrivals
    set arrivals {}
    foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {[string match RM_* $cell]} continue
        set name [get_full_name $pin]
        set owner top
        foreach instance $instances {
            if {[string match $instance/* $name]} { set owner $instance }
        }
        dict lappend arrivals $owner [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $name]
    }
    if {![dict size $arrivals]} {
        fail "$mode: no register on $clock_name"
        continue
    }

    puts "\nClock arrival at the registers of $clock_name (ns)"
    puts [format "%-8s %9s %9s %9s %9s" owner registers early late mean]
    set early_all {}
    set late_all {}
    set mean_late {}
    set mean_early {}
    foreach owner [dict keys $arrivals] {
        set list [dict get $arrivals $owner]
        set early [lsort -real -index 0 $list]
        set late  [lsort -real -index 1 $list]
        set sum 0.0
        foreach item $list { set sum [expr {$sum + [lindex $item 1]}] }
        dict set mean_late $owner [expr {$sum / [llength $list]}]
        set sum 0.0
        foreach item $list { set sum [expr {$sum + [lindex $item 0]}] }
        dict set mean_early $owner [expr {$sum / [llength $list]}]
        puts [format "%-8s %9d %9.3f %9.3f %9.3f" $owner [llength $list] \
            [lindex $early 0 0] [lindex $late end 1] [dict get $mean_late $owner]]
        lappend early_all [lindex $early 0]
        lappend late_all [lindex $late end]
    }
    set first [lindex [lsort -real -index 0 $early_all] 0]
    set last  [lindex [lsort -real -index 1 $late_all] end]
    set skew  [expr {[lindex $last 1] - [lindex $first 0]}]
    puts "Insertion delay: [ns [lindex $first 0]] ns ([lindex $first 2]) to [ns [lindex $last 1]] ns ([lindex $last 2])"
    puts "Flat skew, late against early: [ns $skew] ns"
    figure "${mode}_insertion_max" [ns [lindex $last 1]]
    figure "${mode}_skew" [ns $skew]
    if {[lindex $last 1] > $insertion_limit} {
        fail "$mode insertion delay [ns [lindex $last 1]] ns over $insertion_limit ns at [lindex $last 2]"
    }
    if {$skew > $skew_limit} {
        fail "$mode flat skew [ns $skew] ns over $skew_limit ns"
    }

    # ========================================================================
    # Partition budgets
    # ========================================================================

    # The boundary lies at the driver of the net that crosses it, so the wire
    # to the receiver counts on the receiving side. The partition constraints
    # count from the mean clock arrival at its registers: late arrivals plus
    # the share of the period for setup, early arrivals and the zero minimum
    # delay for hold. Each side's figure comes from pin arrivals and slacks
    # rather than from path objects, which this timer stops filling in after
    # some thousand path queries in one session.
    set period [get_property [get_clocks $clock_name] period]
    puts "\nPartition budgets in $mode, setup [ns [expr {$budget_share * $period}]] ns, hold 0 ns in and [ns $partition_output_hold] ns out after the mean clock arrival (ns)"
    puts [format "%-8s %-6s %10s %10s %10s %10s %10s" instance check "mean clk" "in top" "in part" "out part" "out top"]
    foreach instance $instances {
        set crossings [boundary_crossings $instance]
        foreach check {setup hold} side {max min} {
            if {$check eq "setup"} {
                set mean [dict get $mean_late $instance]
                set budget_point [expr {$mean + $budget_share * $period}]
            } else {
                set mean [dict get $mean_early $instance]
                set budget_point $mean
            }
            set worst [dict create in_top inf in_part inf out_part inf out_top inf]
            set counted 0
            set port_paths {}
            foreach crossing $crossings {
                lassign $crossing name direction driver loads to_port
                set arrival [pin_time $driver arrival $side]
                set slack   inf
                foreach load $loads {
                    set value [pin_time $load slack $side]
                    if {$value ne "" && $value < $slack} { set slack $value }
                }
                if {$arrival eq "" || $slack eq "inf"} continue
                # A path from or to a top port already spends the port's own
                # budget outside, so it is held to its full slack alone.
                if {$to_port} {
                    lappend port_paths [list $slack $name]
                    continue
                }
                incr counted
                # The receiving side gets the path's slack less the sending side's
                if {$check eq "setup"} {
                    set sending [expr {$budget_point - $arrival}]
                } elseif {$direction eq "input"} {
                    set sending [expr {$arrival - $budget_point}]
                } else {
                    set sending [expr {$arrival - $budget_point - $partition_output_hold}]
                }
                set receiving [expr {$slack - $sending}]
                if {$direction eq "input"} {
                    set pair [list in_top $sending in_part $receiving]
                } else {
                    set pair [list out_part $sending out_top $receiving]
                }
                foreach {key value} $pair {
                    if {$value < [dict get $worst $key]} {
                        dict set worst $key $value
                        dict set worst ${key}_pin $name
                    }
                }
            }
            puts [format "%-8s %-6s %10.3f %10s %10s %10s %10s" $instance $check $mean \
                {*}[lmap key {in_top in_part out_part out_top} {
                    expr {[dict get $worst $key] eq "inf" ? "-" : [ns [dict get $worst $key]]}
                }]]
            puts "                worst at [join [lmap key {in_top in_part out_part out_top} {
                expr {[dict exists $worst ${key}_pin] ? [dict get $worst ${key}_pin] : "-"}
            }] {, }]"
            if {[llength $port_paths]} {
                set worst_port [lindex [lsort -real -index 0 $port_paths] 0]
                puts [format "%-8s %-6s %d pins on port paths, worst slack %.3f at %s" $instance $check \
                    [llength $port_paths] {*}$worst_port]
                figure "${instance}_${mode}_${check}_port" [ns [lindex $worst_port 0]]
                if {[lindex $worst_port 0] < 0} {
                    fail "$instance $mode $check port path slack [ns [lindex $worst_port 0]] ns at [lindex $worst_port 1]"
                }
            }
            if {!$counted} {
                fail "$instance has no timed boundary path for $check in $mode"
                continue
            }
            foreach key {in_top in_part out_part out_top} {
                set slack [dict get $worst $key]
                if {$slack eq "inf"} {
                    # Shift mode times only the chains and the SRAM inputs across the edge
                    if {$mode ne $budget_mode} continue
                    fail "$instance has no $key boundary path for $check in $mode"
                    continue
                }
                figure "${instance}_${mode}_${check}_${key}" [ns $slack]
                if {$slack < 0} {
                    fail "$instance $mode $check $key budget slack [ns $slack] ns at [dict get $worst ${key}_pin]"
                }
            }
            if {$mode eq $budget_mode && $check eq "setup"} {
                figure "${instance}_budget" [ns [tcl::mathfunc::min {*}[lmap key {in_top in_part out_part out_top} { dict get $worst $key }]]]
            }
        }
    }
}

puts $result done
close $result
