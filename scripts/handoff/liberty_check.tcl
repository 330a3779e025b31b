# ----------------------------------------------------------------------------
# liberty_check.tcl
# Timing model of the top against flat timing
# ----------------------------------------------------------------------------

# ============================================================================
# Port groups and tolerance
# ============================================================================

# First match wins. Ports held by case analysis in functional mode have no
# arcs and belong to no group.
set port_groups {
    antennas      {ant*}
    users         {usr_*}
    coefficients  {coef_*}
    output        {out_*}
    apb           {apb_*}
    scan          {scan_*}
    resets        {rst_n presetn}
}
set constant_ports {test_mode}

# Setup and hold arcs must agree both ways. A clock-to-output arc may be a
# bound, which is pessimistic, so it must not be optimistic by more than the
# tolerance and must not be pessimistic by more than the bound.
set tolerance    [expr {[info exists ::env(LIBERTY_TOLERANCE_NS)] ? $::env(LIBERTY_TOLERANCE_NS) : 0.010}]
set output_bound [expr {[info exists ::env(LIBERTY_OUTPUT_BOUND_NS)] ? $::env(LIBERTY_OUTPUT_BOUND_NS) : 0.250}]

# Worst of each kind: the largest requirement, the latest and the earliest output
set worst_of {setup max hold max out_max max out_min min}

# Pessimism of a model figure over the flat one, by kind
proc pessimism {kind flat model} {
    expr {$kind eq "out_min" ? $flat - $model : $model - $flat}
}

# Amount by which a deviation breaks its rule, 0 where it keeps it
proc excess {kind flat model} {
    set over [pessimism $kind $flat $model]
    if {$kind in {setup hold}} { return [expr {max(0.0, abs($over) - $::tolerance)}] }
    expr {max(0.0, -$over - $::tolerance, $over - $::output_bound)}
}

# ============================================================================
# Verdict over the corners
# ============================================================================

# Without a timer the script compares result files given as triples of
# corner, flat result and model result.
if {[info commands link_design] eq ""} {
    set failures {}
    set summary {}

    proc read_result {file} {
        upvar failures failures
        set result [dict create ports {} clocks {} figures {} done 0]
        if {[catch {open $file} channel]} {
            lappend failures "no result [file tail $file]"
            return $result
        }
        while {[gets $channel line] >= 0} {
            if {[catch {llength $line} count] || $count == 0} {
                lappend failures "unparsed line in [file tail $file]: $line"
                continue
            }
            switch -- [lindex $line 0] {
                port   { dict set result ports [lindex $line 1] [lindex $line 2] }
                clock  { dict set result clocks [lindex $line 1] [lindex $line 2] }
                figure {
                    lassign $line - port clock kind value
                    if {$kind ni {setup hold out_max out_min} || ![string is double -strict $value]} {
                        lappend failures "unparsed line in [file tail $file]: $line"
                        continue
                    }
                    dict set result figures [list $port $clock $kind] $value
                }
                fail   { lappend failures [string range $line 5 end] }
                done   { dict set result done 1 }
                default { lappend failures "unparsed line in [file tail $file]: $line" }
            }
        }
        close $channel
        if {![dict get $result done]} { lappend failures "[file tail $file] unfinished" }
        return $result
    }

    proc group_of {port} {
        foreach {group patterns} $::port_groups {
            foreach pattern $patterns {
                if {[string match $pattern $port]} { return $group }
            }
        }
        return ""
    }

    if {![llength $argv] || [llength $argv] % 3} { lappend failures "no corner was given" }
    foreach {corner flat_file model_file} $argv {
        set flat  [read_result $flat_file]
        set model [read_result $model_file]
        if {!([dict get $flat done] && [dict get $model done])} continue

        # Same ports and clocks on both sides
        set flat_ports  [dict get $flat ports]
        set model_ports [dict get $model ports]
        foreach port [lsort [dict keys $flat_ports]] {
            if {![dict exists $model_ports $port]} {
                lappend failures "$corner: $port is not a pin of the model"
            } elseif {[dict get $model_ports $port] ne [dict get $flat_ports $port]} {
                lappend failures "$corner: $port is [dict get $flat_ports $port] in the flat design, [dict get $model_ports $port] in the model"
            }
        }
        foreach port [lsort [dict keys $model_ports]] {
            if {![dict exists $flat_ports $port]} { lappend failures "$corner: model pin $port is not a port of the flat design" }
        }
        if {[lsort [dict keys [dict get $flat clocks]]] ne [lsort [dict keys [dict get $model clocks]]]} {
            lappend failures "$corner: clocks [dict keys [dict get $flat clocks]] in the flat design, [dict keys [dict get $model clocks]] in the model"
        }

        # An arc on one side only
        set flat_figures  [dict get $flat figures]
        set model_figures [dict get $model figures]
        set clock_ports   [dict values [dict get $flat clocks]]
        set rows {}
        foreach key [lsort -unique [concat [dict keys $flat_figures] [dict keys $model_figures]]] {
            lassign $key port clock kind
            if {![dict exists $flat_figures $key]} {
                lappend failures "$corner: $kind of $port on $clock only in the model"
                continue
            }
            if {![dict exists $model_figures $key]} {
                lappend failures "$corner: $kind of $port on $clock missing in the model"
                continue
            }
            set group [group_of $port]
            if {$group eq ""} {
                if {$port in $::constant_ports} {
                    lappend failures "$corner: constant port $port has a $kind figure on $clock"
                } else {
                    lappend failures "$corner: $port belongs to no port group"
                }
                continue
            }
            dict lappend rows [list $group $clock $kind] \
                [list $port [dict get $flat_figures $key] [dict get $model_figures $key]]
        }
        foreach port [dict keys $flat_ports] {
            if {$port in $clock_ports || $port in $::constant_ports} continue
            if {[group_of $port] eq ""} { lappend failures "$corner: $port belongs to no port group" }
        }

        # Table of the worst figure of each group
        puts "\nModel against flat timing, $corner (ns)"
        puts [format "%-13s %-5s %-8s %6s %9s %9s %8s %8s  %s" \
            group clock kind ports flat model diff "port diff" "at port"]
        set check_diff  0.0
        set output_low  Inf
        set output_high -Inf
        foreach {group patterns} $::port_groups {
            set found 0
            foreach key [lsort [dict keys $rows]] {
                lassign $key row_group clock kind
                if {$row_group ne $group} continue
                set found 1
                set entries [dict get $rows $key]
                set order [expr {[dict get $::worst_of $kind] eq "max" ? "-decreasing" : "-increasing"}]
                set flat_worst  [lindex [lsort -real $order -index 1 $entries] 0 1]
                set model_worst [lindex [lsort -real $order -index 2 $entries] 0 2]
                set group_diff  [expr {$model_worst - $flat_worst}]

                # Port that breaks its rule most, else the one that deviates most
                set ranked {}
                foreach entry $entries {
                    lassign $entry port flat model
                    lappend ranked [list $port [expr {abs($model - $flat)}] [excess $kind $flat $model]]
                }
                set ranked [lsort -real -decreasing -index 2 [lsort -real -decreasing -index 1 $ranked]]
                lassign [lindex $ranked 0] worst_port port_diff port_excess
                set row_excess [excess $kind $flat_worst $model_worst]
                puts [format "%-13s %-5s %-8s %6d %9.3f %9.3f %+8.3f %8.3f  %s%s" $group $clock $kind \
                    [llength $entries] $flat_worst $model_worst $group_diff $port_diff $worst_port \
                    [expr {$row_excess > 0 || $port_excess > 0 ? "  FAIL" : ""}]]
                if {$row_excess > 0} {
                    lappend failures [format "%s: %s %s on %s off by %+.3f ns" $corner $group $kind $clock $group_diff]
                }
                if {$port_excess > 0} {
                    lassign [lindex $entries [lsearch -exact -index 0 $entries $worst_port]] - flat model
                    lappend failures [format "%s: %s %s of %s off by %+.3f ns" $corner $group $kind $worst_port [expr {$model - $flat}]]
                }
                if {$kind in {setup hold}} {
                    set check_diff [expr {max($check_diff, $port_diff)}]
                } else {
                    foreach entry $entries {
                        lassign $entry port flat model
                        set over [pessimism $kind $flat $model]
                        set output_low  [expr {min($output_low, $over)}]
                        set output_high [expr {max($output_high, $over)}]
                    }
                }
            }
            if {!$found} { lappend failures "$corner: port group $group has no arc" }
        }
        lappend summary [format "%s setup and hold within %.3f ns, outputs %+.3f to %+.3f ns pessimistic" \
            $corner $check_diff $output_low $output_high]
    }

    if {[llength $failures]} {
        puts "CHECK FAIL liberty_flat: [join $failures {; }]"
        exit 1
    }
    puts "CHECK PASS liberty_flat: [join $summary {, }] (tolerance $tolerance ns, output bound $output_bound ns)"
    exit 0
}

# ============================================================================
# Session
# ============================================================================

set side        $::env(CHECK_SIDE)
set corner      $::env(LIBERTY_CORNER)
set result_file $::env(CHECK_RESULT)

file mkdir [file dirname $result_file]
set result [open $result_file w]
fconfigure $result -buffering line

proc fail {text} {
    puts "FAIL $::corner $::side: $text"
    puts $::result "fail $::corner $::side: $text"
    exit 1
}

proc check_inputs {files} {
    set missing [lmap file $files { expr {[file readable $file] ? [continue] : $file} }]
    if {[llength $missing]} { fail "unreadable input: [join $missing {, }]" }
}

# ============================================================================
# Design
# ============================================================================

if {$side eq "flat"} {
    set instances $::env(LIBERTY_INSTANCES)
    check_inputs [list {*}$::env(LIBERTY_LIBS) $::env(LIBERTY_PART_NETLIST) $::env(LIBERTY_TOP_NETLIST) \
        $::env(LIBERTY_TOP_SPEF) $::env(LIBERTY_PART_SPEF) $::env(LIBERTY_SDC)]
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
} elseif {$side eq "model"} {
    check_inputs [list $::env(LIBERTY_MODEL) $::env(LIBERTY_SDC)]
    if {[catch { read_liberty $::env(LIBERTY_MODEL) } message]} {
        fail "unreadable model: [string map {\n { }} $message]"
    }

    # Wrapper with every pin of the model on a port of the same name
    set buses {}
    foreach pin [get_lib_pins -quiet */fdic/*] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
            dict set directions $base $direction
        } elseif {[regexp {^\w+$} $name]} {
            dict set buses $name {}
            dict set directions $name $direction
        } else {
            fail "model pin $name has no Verilog name"
        }
    }
    if {![dict size $buses]} { fail "the model holds no cell fdic" }
    set wrapper [file rootname $result_file]_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module fdic_wrapper ([join [dict keys $buses] {, }]);"
    dict for {base indices} $buses {
        set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
        puts $channel "  [dict get $directions $base] $range$base;"
    }
    puts $channel "  fdic u_fdic ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] {, }]);"
    puts $channel "endmodule"
    close $channel
    if {[catch {
        read_verilog $wrapper
        link_design fdic_wrapper
    } message]} {
        fail "wrapper does not link: [string map {\n { }} $message]"
    }
} else {
    fail "side must be flat or model, not $side"
}

# ============================================================================
# Constraints
# ============================================================================

# Both sides read the functional constraints without the port drivers, port
# delays and port bounds. The model was written without drivers, and each
# port gets a zero delay below on one clock at a time. The bounds on the
# reset ports ignore clock latency, which no Liberty arc can hold, so both
# sides time them as plain recovery checks.
#
# The derates are read on both sides. The model's delay arcs are written
# without them and take them again here, while its check arcs already hold
# the derated paths inside and are not scaled by cell delay derates.
set ::writing_views    1
set ::clock_tree_built 1
set shadowed {set_driving_cell set_input_delay set_output_delay set_max_delay}
set dropped {}

proc port_bound {arguments} {
    set index [lsearch -exact $arguments -from]
    if {$index < 0} { return 0 }
    foreach object [lindex $arguments $index+1] {
        if {[sta::object_type $object] ne "Port"} { return 0 }
    }
    return 1
}

foreach command $shadowed {
    rename $command kept_$command
    if {$command eq "set_max_delay"} {
        proc $command {args} {
            if {[port_bound $args]} {
                lappend ::dropped set_max_delay
            } else {
                kept_set_max_delay {*}$args
            }
        }
    } else {
        proc $command {args} "lappend ::dropped $command"
    }
}
set status [catch { read_sdc $::env(LIBERTY_SDC) } message]
foreach command $shadowed {
    rename $command {}
    rename kept_$command $command
}
if {$status} { fail "unreadable constraints: [string map {\n { }} $message]" }
foreach command $shadowed {
    puts [format "Left out: %-18s %d" $command [llength [lsearch -all $dropped $command]]]
}

# An input with a slew still has a driver
set driven [lmap port [all_inputs] {
    expr {[get_property $port slew_max] > 0 ? [get_full_name $port] : [continue]}
}]
if {[llength $driven]} { fail "[llength $driven] inputs keep a driver, first [lindex $driven 0]" }

# A Liberty arc holds no uncertainty
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# ============================================================================
# Figures
# ============================================================================

set clock_ports {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} { fail "clock [get_name $clock] has [llength $sources] sources" }
    set port [get_full_name [lindex $sources 0]]
    lappend clock_ports $port
    puts $result [list clock [get_name $clock] $port]
}

set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    puts $result [list port $name input]
    if {$name ni $clock_ports} { lappend data_inputs $port }
}
foreach port [all_outputs] {
    puts $result [list port [get_full_name $port] output]
}
if {![llength $data_inputs] || ![llength [all_outputs]]} { fail "no data ports" }

# Each input is launched at the ideal edge of one clock at its port and
# captured by the same clock, propagated inside. A setup figure is the
# period less the slack, a hold figure the slack negated, as a zero input
# delay and no uncertainty leave only the requirement at the port.
foreach clock [all_clocks] {
    set name   [get_name $clock]
    set period [get_property $clock period]
    set_input_delay  0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock [all_outputs]

    foreach port $data_inputs {
        foreach side {max min} kind {setup hold} {
            set slacks [lmap end [find_timing_paths -from $port -to $clock -path_delay $side] {
                get_property $end slack
            }]
            if {![llength $slacks]} continue
            set slack [tcl::mathfunc::min {*}$slacks]
            set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
            puts $result [list figure [get_full_name $port] $name $kind [format %.4f $value]]
        }
    }

    # Clock to output from the same edge, as the arrival at the port
    foreach port [all_outputs] {
        foreach side {max min} kind {out_max out_min} {
            set ends [find_timing_paths -from $clock -to $port -path_delay $side]
            if {![llength $ends]} continue
            set worst [lindex [lsort -real -index 0 [lmap end $ends {
                list [get_property $end slack] [get_property $end arrival]
            }]] 0]
            puts $result [list figure [get_full_name $port] $name $kind [format %.4f [lindex $worst 1]]]
        }
    }

    unset_input_delay  -clock $clock $data_inputs
    unset_output_delay -clock $clock [all_outputs]
}

puts $result done
close $result
puts "Figures: $result_file"
