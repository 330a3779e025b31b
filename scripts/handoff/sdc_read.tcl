# ----------------------------------------------------------------------------
# sdc_read.tcl
# Block constraints read on the routed top or its model
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../../flow/fdic/setup.tcl

set files $::env(SDC_FILES)
set model [expr {[info exists ::env(SDC_MODEL)] ? $::env(SDC_MODEL) : ""}]
set label [expr {$model eq "" ? "the routed top" : "the model at $::env(SDC_CORNER)"}]

proc fail {text} {
    puts "FAIL sdc: $text"
    exit 1
}

# First match wins, as in the model check
set port_groups {
    antennas      {ant*}
    users         {usr_*}
    coefficients  {coef_*}
    output        {out_*}
    apb           {apb_*}
    scan          {scan_*}
    resets        {rst_n presetn}
}

# ============================================================================
# Design
# ============================================================================

if {$model eq ""} {
    set inputs [list $::env(SDC_DATABASE)]
} else {
    set inputs [list $model $::env(SDC_WRAPPER)]
}
if {![llength $files]} { fail "no constraints to read" }
foreach file [concat $inputs $files] {
    if {![file readable $file]} { fail "no input $file" }
}

if {$model eq ""} {
    read_libraries slow
    read_db $::env(SDC_DATABASE)
} elseif {[catch {
    read_liberty $model
    read_verilog $::env(SDC_WRAPPER)
    link_design fdic_wrapper
} message]} {
    fail "the model does not link: [string map {\n { }} $message]"
}

# ============================================================================
# Port slack
# ============================================================================

# Worst slack of the paths through a port, empty where none is timed
proc port_slack {port side} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $port slack_${side}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e9} { lappend values $value }
    }
    if {![llength $values]} { return "" }
    tcl::mathfunc::min {*}$values
}

proc group_of {port} {
    foreach {group patterns} $::port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} { return $group }
        }
    }
    return ""
}

# Every port path of the model meets setup and hold. Some ports reach no
# register in the flat block either, so a group fails for want of a timed port
# only where case analysis does not hold all of its ports.
proc check_ports {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set counts {}
    set timed_counts {}
    set worst {}
    set untimed {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set group [group_of $name]
        if {$group eq ""} {
            if {[port_slack $port max] ne "" || [port_slack $port min] ne ""} {
                lappend ::failures "[file tail $file]: timed port $name belongs to no port group"
            }
            continue
        }
        dict incr counts $group
        set timed 0
        foreach side {max min} check {setup hold} {
            set slack [port_slack $port $side]
            if {$slack eq ""} continue
            set timed 1
            if {![dict exists $worst $group $check] || $slack < [lindex [dict get $worst $group $check] 0]} {
                dict set worst $group $check [list $slack $name]
            }
        }
        if {$timed} {
            dict incr timed_counts $group
        } else {
            with_output_to_variable constant { report_constant $port }
            if {![regexp -line {^\s*\S+\s+[01]\s} $constant]} { dict lappend untimed $group $name }
        }
    }

    puts "\nPort slack of [file tail $file] on $::label (ns)"
    puts [format "%-13s %6s %6s %9s  %-20s %9s  %s" group ports timed setup "at port" hold "at port"]
    foreach {group patterns} $::port_groups {
        if {![dict exists $counts $group]} {
            lappend ::failures "[file tail $file]: port group $group has no port"
            continue
        }
        set timed [expr {[dict exists $timed_counts $group] ? [dict get $timed_counts $group] : 0}]
        if {!$timed && [dict exists $untimed $group]} {
            lappend ::failures "[file tail $file]: no port of $group is timed, [lindex [dict get $untimed $group] 0] is not constant"
        }
        set row [list $group [dict get $counts $group] $timed]
        foreach check {setup hold} {
            if {[dict exists $worst $group $check]} {
                lassign [dict get $worst $group $check] slack port
                lappend row [format %.3f $slack] $port
                if {$slack < 0} {
                    lappend ::failures [format "%s: %s %s slack %.3f ns at %s" [file tail $file] $group $check $slack $port]
                }
            } else {
                lappend row - -
            }
        }
        puts [format "%-13s %6d %6d %9s  %-20s %9s  %s" {*}$row]
    }
    set line "SDC read: [file tail $file] on $::label, every query matched"
    foreach check {setup hold} {
        set rows [lmap group [dict keys $worst] {
            expr {[dict exists $worst $group $check] ? [concat [dict get $worst $group $check] $group] : [continue]}
        }]
        if {![llength $rows]} {
            lappend ::failures "[file tail $file]: no port path is timed for $check"
            continue
        }
        lassign [lindex [lsort -real -index 0 $rows] 0] slack port group
        append line [format ", %s %.3f ns (%s, %s)" $check $slack $group $port]
    }

    # The three clk outputs with the least hold, the chip's output hold margin
    set margins {}
    foreach port [all_outputs] {
        set path [lindex [find_timing_paths -to $port -path_delay min] 0]
        if {$path eq "" || [get_full_name [get_property $path endpoint_clock]] ne "clk_io"} continue
        lappend margins [list [get_property $path slack] [get_full_name $port]]
    }
    if {![llength $margins]} {
        lappend ::failures "[file tail $file]: no clk output has a hold check"
    } else {
        set least [lrange [lsort -real -index 0 $margins] 0 2]
        puts "SDC read: [file tail $file] on $::label, least output hold on clk_io:\
            [join [lmap item $least {format "%s %.3f ns" [lindex $item 1] [lindex $item 0]}] {, }]"
    }

    # Ports on the virtual clocks that reach a register of the other clock
    foreach {from to} {clk_io pclk pclk_io clk clk pclk_io pclk clk_io} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 1000 -endpoint_path_count 1]
        set worst_crossing [expr {[llength $paths] ? [format %.3f [tcl::mathfunc::min {*}[lmap path $paths {
            get_property $path slack
        }]]] : "-"}]
        puts [format "Crossing %-7s to %-7s %4d paths, worst slack %s" $from $to [llength $paths] $worst_crossing]
    }
    puts $line
}

# ============================================================================
# Constraints
# ============================================================================

set failures {}
foreach file $files {
    set_mode [file rootname [file tail $file]]
    read_checked_sdc $file
    if {$model eq ""} {
        check_constrained_but_open_inputs
        puts "SDC read: $file on $label, [llength [all_clocks]] clocks, every query matched"
    } else {
        check_ports $file
    }
}

if {[llength $failures]} {
    puts "FAIL sdc_model: $::env(SDC_CORNER): [join $failures {; }]"
    exit 1
}
