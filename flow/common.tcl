# ----------------------------------------------------------------------------
# common.tcl
# Flow settings by stage, shared by both levels
# ----------------------------------------------------------------------------

# ============================================================================
# Kit
# ============================================================================

set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Sign-off reads the layout with the flow platform's copies of the kit's LEF
# where it has them, whose via rules differ in name, so the layout is made
# with the same LEF. Liberty comes from the kit, because the platform's
# 512x64 SRAM view gives its output load limit in farads against a unit of
# picofarads, which would put a buffer on every read data pin.
proc kit_view {platform_file kit_file} {
    return [expr {[file exists $platform_file] ? $platform_file : $kit_file}]
}

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set rc_script    $platform_dir/setRC.tcl
set rcx_rules    $platform_dir/rcx_patterns.rules

set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

# Liberty corner names differ between the cells and the SRAMs at the fast end
array set cell_corner {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m40C
}
array set sram_corner {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m55C
}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ============================================================================
# Floorplan
# ============================================================================

set site_name    CoreSite
set row_height   3.78

# Tracks follow the cells: 0.48 um across on the upright layers and 0.42 um
# on the flat ones, both counted from the core's corner.
set track_pitch_x 0.48
set track_pitch_y 0.42
set lower_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}

set macro_halo    10.0

# A gap between tie and load keeps the repair from merging the ties again
set tie_separation 2.0

# ============================================================================
# Power grid
# ============================================================================

set power_net     VDD
set ground_net    VSS

set rail_width    0.44

# SRAM supply pins run upright on Metal4; Metal5 stripes cross them
set sram_strap_width  2.0
set sram_strap_pitch  12.0
set sram_strap_offset 3.0

# Kept narrower than the row halo, or the last rail beside an SRAM loses its
# vias to the straps
set sram_grid_halo    2.0

# ============================================================================
# Placement
# ============================================================================

set place_density 0.60
set setup_margin  0.0

# Plain flops and the scan flops that replace them, pin for pin
array set scan_equivalent {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_data_pin   SCD
set scan_enable_pin SCE

# First stages of the two-flop synchronizers (fdic_sync2, fdic_reset_sync)
set sync_first_stage {*.stage1$*}

# ============================================================================
# Clock tree
# ============================================================================

# Setup is repaired at the slow corner and hold at both ends
set repair_corners   {slow fast}
set clock_skew_limit 0.2

# The builder spends the bound it is given on skew on purpose, so it gets
# less than the budget, which leaves the rest to routing.
set clock_skew_target 0.15

# The SRAMs' data inputs want 0.895 ns of hold at the slow corner, and
# repair to a bare zero left misses there.
set hold_margin 0.1

# ============================================================================
# Routing
# ============================================================================

# Crowding Metal2 slows the detailed router most. Metal4 keeps less in
# reserve, because every wire between the bands climbs through the channels
# at the ends of the second SRAM row, and Metal4 is the open upright layer
# there.
array set layer_adjustment {
    Metal2 0.65
    Metal3 0.5
    Metal4 0.1
    Metal5 0.15
}

set antenna_cell    sg13g2_antennanp
set antenna_margin  10

# Fill cells alone, because the decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set route_time_limit 5400

# ============================================================================
# Stage handling
# ============================================================================

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

set_thread_count $::env(NUM_CORES)

proc flow_fail {message} {
    puts "FLOW-FAIL: $message"
    exit 1
}

# One corner reads plainly. Several are defined as timing corners, each
# with its own libraries, so that repair sees setup and hold at all of them.
proc read_libraries {corners} {
    global kit_dir platform_dir tech_lef cell_lef sram_masters cell_corner sram_corner
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef [kit_view $platform_dir/lef/$master.lef $kit_dir/sg13g2_sram/lef/$master.lef]
    }
    if {[info exists ::env(BLOCK_LEF)]} {
        read_lef $::env(BLOCK_LEF)
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    set ::loaded_corners $corners
    foreach corner $corners {
        set files [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
        foreach master $sram_masters {
            lappend files $kit_dir/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
        }
        if {[info exists ::env(BLOCK_LIB)]} {
            lappend files [string map [list CORNER $corner] $::env(BLOCK_LIB)]
        }
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

# Unmatched names in the SDC
# The timer only warns on a name that matches nothing, so every object query
# is wrapped while the file is read, each of its patterns is tried alone, and
# one that finds nothing stops the flow.
proc sdc_query_misses {query arguments} {
    set options  {}
    set patterns {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-filter -of_objects}} {
            lappend options $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            set patterns [concat $patterns $word]
        }
    }
    if {"-quiet" in $options} {
        return {}
    }
    if {[llength $patterns] == 0} {
        set patterns [list {}]
    }
    set misses {}
    foreach pattern $patterns {
        set tried [expr {$pattern eq {} ? $options : [concat $options [list $pattern]]}]
        if {[llength [::sdc_plain_$query -quiet {*}$tried]] == 0} {
            lappend misses "$query $tried"
        }
    }
    return $misses
}

proc read_checked_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::sdc_unmatched {}
    foreach query $queries {
        rename ::$query ::sdc_plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set ::sdc_unmatched [concat $::sdc_unmatched [sdc_query_misses QUERY $args]]
            return [::sdc_plain_QUERY -quiet {*}$args]
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::sdc_plain_$query ::$query
    }
    if {$status} {
        flow_fail "reading $file: $message"
    }
    if {[llength $::sdc_unmatched] > 0} {
        foreach query $::sdc_unmatched {
            puts "SDC query matches nothing: $query"
        }
        flow_fail "[llength $::sdc_unmatched] SDC queries in $file match nothing"
    }
}

proc check_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints]} {
        flow_fail "unconstrained endpoints"
    }
}

proc load_stage {stage {corners slow}} {
    global results_dir rc_script dont_use_cells
    read_libraries $corners
    read_db $results_dir/$stage.odb
    read_checked_sdc $::env(SDC_FILE)
    source $rc_script
    set_dont_use $dont_use_cells
}

proc save_stage {stage} {
    global results_dir
    write_db $results_dir/$stage.odb
}

# ============================================================================
# Legality checks
# ============================================================================

# Macros: fixed, inside the core, on the grid, apart
# An SRAM's placed corner sits on the level's routing tracks. A hardened
# block is on the grid when its upright pins fall on the level's tracks.
proc check_macros {} {
    global sram_masters
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    lassign [track_pattern Metal2 X] track_x step_x
    lassign [track_pattern Metal3 Y] track_y step_y
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[[$inst getMaster] getName] in $sram_masters} {
            if {($x - $track_x) % $step_x != 0 || ($y - $track_y) % $step_y != 0} {
                lappend faults "$name at ([expr {$x / double($unit)}] [expr {$y / double($unit)}]) is off the track grid"
            }
        } else {
            foreach {layer_name pin_x} [upright_pin_centres $inst] {
                lassign [track_pattern $layer_name X] pin_track pin_step
                if {($pin_x - $pin_track) % $pin_step != 0} {
                    lappend faults "$name has a pin at x [expr {$pin_x / double($unit)}] off the $layer_name tracks"
                    break
                }
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
    }
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        set first [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set second [[lindex $macros $j] getBBox]
            if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
                    && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    foreach fault $faults {
        puts "Illegal macro: $fault"
    }
    if {[llength $faults] > 0} {
        flow_fail "[llength $faults] macro faults"
    }
    puts "Macros: $count placed, none overlapping or off the grid"
}

# First track and step of a layer, in database units
proc track_pattern {layer_name axis} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {$axis eq "X"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list $origin $step]
}

# Centres of a block's signal pins on upright layers, in the level's frame
proc upright_pin_centres {inst} {
    set centres {}
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
                    continue
                }
                set point [odb::Point x [expr {([$box xMin] + [$box xMax]) / 2}] 0]
                $transform apply $point
                lappend centres [$layer getName] [$point getX]
            }
        }
    }
    return $centres
}

# Supply pins: every instance joined to the rails and the grid in one piece
proc check_supplies {stage {grid_only 0}} {
    global power_net ground_net reports_dir
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach pin [lrange $open 0 19] {
        puts "Unconnected supply pin: $pin"
    }
    if {[llength $open] > 0} {
        flow_fail "[llength $open] supply pins are not on $power_net or $ground_net"
    }
    foreach net [list $power_net $ground_net] {
        set options [expr {$grid_only ? "-floorplanning" : ""}]
        if {[catch {check_power_grid -net $net {*}$options -error_file $reports_dir/${stage}_$net.grid.rpt} message]} {
            flow_fail "$net grid has unconnected parts: $message"
        }
    }
    puts "Supplies: every supply pin on $power_net or $ground_net, grid connected"
}

# ============================================================================
# Timing reports
# ============================================================================

proc report_stage_timing {stage} {
    global reports_dir
    set file $reports_dir/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $file
    report_checks -path_delay min -group_path_count 3 -digits 3 >> $file
    report_tns -digits 3 >> $file
    report_wns -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    puts "Timing at $stage: WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
}

# Setup and hold at each loaded corner
proc report_corner_timing {stage} {
    foreach corner $::loaded_corners {
        set scene [expr {[llength $::loaded_corners] > 1 ? [sta::find_scene $corner] : [lindex [sta::scenes] 0]}]
        puts [format "Timing at %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
            $stage $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

# Metal2 keeps its reserve for the pins of the cells. Where no cell stands,
# or pins line one edge, it keeps its whole capacity. The router can only
# cut capacity in a region, so the layer is left whole and the reserve is cut
# over the rest of the die, in rectangles that meet at gcell edges: a gcell
# in two of them would lose its capacity twice.
set gcell_size [expr {15 * $track_pitch_x}]

proc metal2_whole_capacity {boxes} {
    whole_capacity Metal2 $boxes
}

proc whole_capacity {layer boxes} {
    global die_area gcell_size layer_adjustment
    lassign $die_area die_x0 die_y0 die_x1 die_y1
    set columns [expr {int(ceil(($die_x1 - $die_x0) / $gcell_size))}]
    set ys [list 0 [expr {int(ceil(($die_y1 - $die_y0) / $gcell_size))}]]
    set cells {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set cell [list [expr {int(ceil($x0 / $gcell_size))}] [expr {int(ceil($y0 / $gcell_size))}] \
            [expr {int(floor($x1 / $gcell_size))}] [expr {int(floor($y1 / $gcell_size))}]]
        lappend cells $cell
        lappend ys [lindex $cell 1] [lindex $cell 3]
        puts [format "%s whole from x %.2f to %.2f um, y %.2f to %.2f um" $layer \
            {*}[lmap index {0 2 1 3} {expr {[lindex $cell $index] * $gcell_size}}]]
    }
    set ys [lsort -integer -unique $ys]

    set_global_routing_layer_adjustment $layer 0.0
    set margin 0.05
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
        set free {}
        foreach cell $cells {
            lassign $cell x0 y0 x1 y1
            if {$y0 <= $low && $high <= $y1} {
                lappend free [list $x0 $x1]
            }
        }
        set x 0
        foreach span [lsort -integer -index 0 $free] {
            lassign $span x0 x1
            if {$x0 > $x} {
                reserve_capacity $layer $x $low $x0 $high $margin
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $columns} {
            reserve_capacity $layer $x $low $columns $high $margin
        }
    }
}

proc reserve_capacity {layer x0 y0 x1 y1 margin} {
    global die_area gcell_size layer_adjustment
    lassign $die_area die_x0 die_y0 die_x1 die_y1
    set_global_routing_region_adjustment [list \
        [expr {max($die_x0, $x0 * $gcell_size + $margin)}] [expr {max($die_y0, $y0 * $gcell_size + $margin)}] \
        [expr {min($die_x1, $x1 * $gcell_size - $margin)}] [expr {min($die_y1, $y1 * $gcell_size - $margin)}]] \
        -layer $layer -adjustment $layer_adjustment($layer)
}

# Overflow against the adjusted capacity, as the router's congestion report
# lists it edge by edge
proc report_overflow {file stage} {
    if {![file exists $file]} {
        flow_fail "no congestion report $file"
    }
    set source [open $file r]
    set edges  0
    set tracks 0
    while {[gets $source line] >= 0} {
        if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage overflow]} {
            incr edges
            incr tracks $overflow
        }
    }
    close $source
    puts "Overflow at $stage: $tracks tracks on $edges gcell edges"
    return $tracks
}

# Violations in the router's report; a missing report counts as a failure
proc route_violations {file} {
    if {![file exists $file]} {
        flow_fail "no routing report $file"
    }
    set source [open $file r]
    set count 0
    while {[gets $source line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $source
    return $count
}

# Gate pins whose cumulative ratio without a diode lies above the given share
# of its limit, each with its ratio, limit and layer
proc antenna_pins_above {file share} {
    check_antennas -verbose -report_file $file
    set source [open $file r]
    set found {}
    set pin ""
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
                && $limit > 0 && $ratio > $share * $limit && $pin ni [lmap entry $found {lindex $entry 0}]} {
            lappend found [list $pin $ratio $limit $layer]
        }
    }
    close $source
    file delete $file
    return $found
}

# A diode beside the gate of each pin, on the gate's net. The new diodes are
# legalized, and the detailed route that follows joins them.
proc diodes_beside {pins} {
    global antenna_cell
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_cell]
    set count 0
    foreach entry $pins {
        set pin [lindex $entry 0]
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set pin_name  [string range $pin [expr {[string last / $pin] + 1}] end]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            flow_fail "antenna pin $pin: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            flow_fail "antenna pin $pin: no connected pin $pin_name"
        }
        set diode [odb::dbInst_create $block $master antenna_near_[incr count]]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        foreach diode_pin [$diode getITerms] {
            if {[[$diode_pin getMTerm] getSigType] ni {POWER GROUND}} {
                $diode_pin connect [$iterm getNet]
            }
        }
    }
    if {$count > 0} {
        detailed_placement
        global_connect
    }
    return $count
}

# ============================================================================
# Cell counts
# ============================================================================

proc cell_area {insts} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $unit / $unit}]
    }
    return $area
}

proc standard_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Cells that a repair adds, the hold cells among them by the names that
# hold repair gives them
proc hold_repair_start {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc hold_repair_count {before stage} {
    global reports_dir
    set added {}
    set hold  {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
            if {[string match hold* [$inst getName]]} {
                lappend hold $inst
            }
        }
    }
    set report [open $reports_dir/$stage.repair_cells.rpt w]
    foreach inst $added {
        puts $report "[$inst getName] [[$inst getMaster] getName]"
    }
    close $report
    set total [cell_area [standard_cells]]
    set area  [cell_area $hold]
    puts [format "Hold buffers at %s: %d cells, %.0f um2, %.2f %% of %.0f um2 of cells (%d cells added in all)" \
        $stage [llength $hold] $area [expr {100.0 * $area / $total}] $total [llength $added]]
}

# ============================================================================
# Clock network
# ============================================================================

proc clock_tree_cell {master_name} {
    return [expr {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]
                  || [string match sg13g2_*lgcp* $master_name]}]
}

# Every net from the clock pin through buffers, inverters and clock gates
# keeps within the fanout limit, on the clocks too.
proc check_clock_fanout {} {
    global max_fanout
    set block  [ord::get_db_block]
    set queue  [list [[$block findBTerm clk] getNet]]
    set seen   [dict create]
    set cells  0
    set sinks  0
    set widest 0
    set faults {}
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[clock_tree_cell [[$inst getMaster] getName]]} {
                incr cells
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        if {$loads > $max_fanout} {
            lappend faults "[$net getName] $loads"
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts "Clock network: $sinks sinks behind $cells buffers and gates, at most $widest loads a net"
    foreach fault [lrange $faults 0 9] {
        puts "Clock net over the fanout limit: $fault"
    }
    if {[llength $faults] > 0} {
        flow_fail "[llength $faults] clock nets have more than $max_fanout loads"
    }
}

# ============================================================================
# Pins
# ============================================================================

# Port names of a scalar or a bus, lowest bit first
proc port_bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    if {[llength $bits] == 0} {
        flow_fail "no port $name"
    }
    return $bits
}

# Pins in a row along the south edge, west to east, from x_start at pitch
proc place_south_row {ports layer x_start pitch length} {
    set unit  [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($unit)}]
    set x $x_start
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x [expr {$length / 2.0}]] \
            -pin_size [list $width $length]
        set x [expr {$x + $pitch}]
    }
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

# ============================================================================
# Scan enable tree
# ============================================================================

set max_fanout 8

proc report_scan_enable {} {
    global max_fanout
    set block   [ord::get_db_block]
    set queue   [list [[$block findBTerm scan_en] getNet]]
    set buffers 0
    set sinks   0
    set widest  0
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                    || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts "Scan enable: $sinks pins behind $buffers buffers, at most $widest loads a net"
    if {$widest > $max_fanout} {
        flow_fail "scan_en has a net with $widest loads, over the fanout limit of $max_fanout"
    }
}
