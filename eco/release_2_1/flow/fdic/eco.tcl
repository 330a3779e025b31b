# ----------------------------------------------------------------------------
# eco.tcl
# Spare-cell change of the routed top on Metal1 to Metal4
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock.tcl

set ::clock_tree_built 1
read_libraries $repair_corners
read_db $::env(ECO_START)
read_checked_sdc $::env(SDC_FILE)
source $rc_script
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

# ============================================================================
# Pin edits of the spare plan
# ============================================================================

# The plan names cells and nets as the netlist prints them. The database
# escapes the brackets of names that are not ports.
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set found [$block find$kind $candidate]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return "NULL"
}

proc plain_name {object} {
    return [string map {\\[ [ \\] ]} [$object getName]]
}

set touched [dict create]
set edits   0
set ::untouched {}
set reroute {}
set source  [open $::env(ECO_EDITS) r]
while {[gets $source line] >= 0} {
    if {[lindex $line 0] eq "route" && [llength $line] == 2} {
        lappend reroute [lindex $line 1]
        continue
    }
    if {[lindex $line 0] ne "edit" || [llength $line] != 5} {
        flow_fail "unreadable edit: $line"
    }
    lassign $line kind cell pin old new
    set inst [find_object Inst $cell]
    if {$inst eq "NULL"} {
        flow_fail "no cell $cell in the start database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        flow_fail "$cell has no pin $pin"
    }
    # Spare cells are dont_touch, and stay so once rewired
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::untouched $inst
    }
    set present [$iterm getNet]
    set present_name [expr {$present eq "NULL" ? "-" : [plain_name $present]}]
    if {$present_name ne $old} {
        flow_fail "$cell/$pin is on $present_name, the plan expects $old"
    }
    set net [find_object Net $new]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [string map {[ \\[ ] \\]} $new]]
    }
    foreach each [list $present $net] {
        if {$each ne "NULL" && [$each isDoNotTouch]} {
            $each setDoNotTouch 0
            lappend ::untouched $each
        }
    }
    if {$present ne "NULL"} {
        dict set touched [$present getName] $present
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    incr edits
}
close $source
foreach object [lsort -unique $::untouched] {
    $object setDoNotTouch 1
}
if {$edits == 0} {
    flow_fail "no edit in $::env(ECO_EDITS)"
}
if {[llength [$block getInsts]] != $start_cells} {
    flow_fail "the edits changed the number of cells"
}
puts "ECO edits: $edits pins on [dict size $touched] nets"

# ============================================================================
# Held wires
# ============================================================================

# The router moves other nets' wires to make way for new ones, so every
# other net is held: its wires are detached and drawn again as special
# wires, which the router leaves in place, and get their own form back after
# the route.
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Nets that pass over or beside a rewired spare pin on Metal1 or Metal2 are
# routed again with the touched nets, as the plan lists them.
foreach name $reroute {
    set net [find_object Net $name]
    if {$net eq "NULL"} {
        flow_fail "no net $name to route again"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
}
puts "ECO route: [llength $reroute] nets beside rewired spare pins are routed again"

set held {}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes  [odb::dbWireShapeItr]
    set shape   [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $net setSpecial
    odb::dbWire_detach $wire
    lappend held [list $net $wire]
}
puts "ECO route: [llength $held] nets held, [dict size $touched] touched"

# ============================================================================
# Global route and timing of the new paths
# ============================================================================

# Only the touched nets are routed, and only on Metal2 to Metal4, with
# Metal1 for the ways into pins.
set_routing_layers -signal Metal2-Metal4
foreach layer [lsort [array names layer_adjustment]] {
    if {$layer in {Metal2 Metal3 Metal4}} {
        set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
    }
}
global_route -congestion_report_file $reports_dir/eco.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing eco_groute

# The new paths from the port's user number first, then every register
# input that the change drives
set report [open $reports_dir/eco_groute.paths.rpt w]
close $report
report_checks -path_delay max -from [get_ports {usr_user[*]}] -group_path_count 4 -digits 3 >> $reports_dir/eco_groute.paths.rpt
report_checks -path_delay min -from [get_ports {usr_user[*]}] -group_path_count 4 -digits 3 >> $reports_dir/eco_groute.paths.rpt
set endpoints {}
foreach name [dict keys $touched] {
    foreach iterm [[dict get $touched $name] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] in {D RESET_B}} {
            lappend endpoints [get_pins [string map {[ \\[ ] \\]} "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]]
        }
    }
}
set worst_setup 1e9
set worst_hold  1e9
foreach pin $endpoints {
    set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
    set worst_hold  [expr {min($worst_hold, [get_property $pin slack_min])}]
}
set port_setup [sta::worst_slack -max]
foreach path [find_timing_paths -from [get_ports {usr_user[*]}] -path_delay max -group_path_count 1] {
    set port_setup [get_property $path slack]
}
puts [format "Timing at eco_groute: %d register inputs of the change, setup %.3f ns, hold %.3f ns; usr_user setup %.3f ns" \
    [llength $endpoints] $worst_setup $worst_hold $port_setup]
if {$worst_setup < 0.0 || $worst_hold < 0.0 || $port_setup < 0.0} {
    flow_fail "the change's paths miss timing at global route, see $reports_dir/eco_groute.paths.rpt"
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $reports_dir/eco.drc.rpt -droute_time_limit $route_time_limit -verbose 1

foreach pair $held {
    lassign $pair net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}

set violations [route_violations $reports_dir/eco.drc.rpt]
puts "Routing at eco: $violations violations after detailed route"
if {$violations > 0} {
    flow_fail "$violations routing violations remain, see $reports_dir/eco.drc.rpt"
}

# Layers of the new wires
set layers [dict create]
foreach name [dict keys $touched] {
    set wire [[dict get $touched $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            dict set layers [[$via getBottomLayer] getName] 1
            dict set layers [[$via getTopLayer] getName] 1
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
}
puts "Routing at eco: touched nets on [join [lsort [dict keys $layers]] {, }]"
foreach layer [dict keys $layers] {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4}} {
        flow_fail "a touched net has wires on $layer"
    }
}

set antenna_nets [check_antennas -report_file $reports_dir/eco.antenna.rpt]
puts "Antennas at eco: $antenna_nets nets over the ratio"
if {$antenna_nets > 0} {
    flow_fail "$antenna_nets nets break the antenna rules"
}

# ============================================================================
# Results
# ============================================================================

check_placement
check_constrained_but_open_inputs
check_macros
check_supplies eco
check_clock_fanout

set report [open $reports_dir/eco.changes.rpt w]
foreach name [lsort [dict keys $touched]] {
    puts $report "net $name"
}
close $report

save_stage eco
write_def $results_dir/eco.def
write_verilog $results_dir/eco.v

extract_parasitics -ext_model_file $rcx_rules -for_timing
read_checked_sdc $::env(SDC_FILE)
report_corner_timing eco
report_stage_timing eco
