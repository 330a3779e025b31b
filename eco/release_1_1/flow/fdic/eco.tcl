# ----------------------------------------------------------------------------
# eco.tcl
# Antenna-disable ECO on the routed top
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
set db    [ord::get_db]
set unit  [$block getDbUnitsPerMicron]

top_routing_setup

# ============================================================================
# Netlist helpers
# ============================================================================

# Every net whose pins change, for the router and the record, and every
# register input that the ECO drives anew
set ::touched   [dict create]
set ::endpoints {}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Register names as the database holds them: the brackets of a bit that is
# not a port are escaped, and synthesis appends the register's kind.
proc bit_name {base bit {suffix ""}} {
    return [format {%s\[%d\]%s} $base $bit $suffix]
}

proc existing_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        flow_fail "no net $name in the start database"
    }
    return $net
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    flow_fail "net [$net getName] has no driving cell"
}

# A register by its output net, whose name is the RTL's
proc register {name} {
    return [driver_inst [existing_net $name]]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        flow_fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        flow_fail "[[$inst getMaster] getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    if {$pin in {D SCD} && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        lappend ::endpoints $inst $pin
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}

set ::added {}

proc new_cell {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        flow_fail "no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lappend ::added $inst
    return $inst
}

proc signal_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffers and inverters above a net, up to the cell or port that starts
# it: the source, the number of inversions and the number of stages
proc net_source {net} {
    set inversions 0
    set stages 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list [$net getName] $inversions $stages]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [pin_net $inst A]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [pin_net $inst A]
            incr inversions
        } else {
            return [list [$inst getName] $inversions $stages]
        }
        incr stages
    }
}

# A net that drives only cells that end the tree, no buffer or inverter
proc drives_only_sinks {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                return 0
            }
        }
    }
    return 1
}

# Nets that serve the same pin of cells near a place, from the same source
# with the same polarity and with room for one more load. A clock net must
# also lie as many stages deep and drive no further buffer: a net that also
# drives the tree further down is an earlier branch, and a flop on it would
# be clocked early. The nearest comes first; the reference net itself is
# preferred when it has room.
proc net_with_room {reference pin place} {
    global max_fanout
    if {[signal_loads $reference] < $max_fanout} {
        return $reference
    }
    set clock [expr {$pin eq "CLK"}]
    set want [net_source $reference]
    if {!$clock} {
        set want [lrange $want 0 1]
    }
    set ends [expr {$clock && [drives_only_sinks $reference]}]
    lassign $place x y
    set best ""
    set best_distance 1e18
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[signal_loads $net] >= $max_fanout} {
            continue
        }
        lassign [centre $inst] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance >= $best_distance} {
            continue
        }
        set found [net_source $net]
        if {!$clock} {
            set found [lrange $found 0 1]
        }
        if {$found ne $want || ($ends && ![drives_only_sinks $net])} {
            continue
        }
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} {
        flow_fail "no net like [$reference getName] has room for another $pin"
    }
    return $best
}

# A new cell goes to the middle of the cells that it joins; the detailed
# placer then finds it a free site nearby.
proc place_near {inst neighbours} {
    set sx 0
    set sy 0
    foreach neighbour $neighbours {
        lassign [centre $neighbour] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $neighbours]
    $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
    $inst setPlacementStatus PLACED
}

# A new scan flop joins the chain right after a register of the same clock,
# so that the chain keeps its clock and its neighbours.
proc chain_after {previous flop} {
    global scan_data_pin
    set q_net [pin_net $previous Q]
    set next ""
    foreach iterm [$q_net getITerms] {
        if {[[$iterm getMTerm] getName] eq $scan_data_pin} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        flow_fail "[$previous getName] feeds no scan input"
    }
    connect $flop $scan_data_pin $q_net
    connect $next $scan_data_pin [pin_net $flop Q]
    return $flop
}

# ============================================================================
# Start database
# ============================================================================

set start_cells [llength [standard_cells]]
remove_fillers
global_route -start_incremental

set flop_master  sg13g2_sdfrbpq_1
set tie_master   sg13g2_tiehi
set port_buffer  sg13g2_buf_1

# ============================================================================
# Write data
# ============================================================================

# hold_wdata[7:4] on pclk, behind the capture gate of hold_wdata[0]. Each new
# port gets the input buffer that every other port has.
set hold_zero  [register [bit_name u_apb_bridge.hold_wdata 0]]
set hold_tie   [new_cell $tie_master eco1_hold_wdata_tie]
set hold_tie_net [new_net eco1_hold_wdata_tie_net]
connect $hold_tie L_HI $hold_tie_net
place_near $hold_tie [list $hold_zero]

# The new port buffers stand beside the buffer of apb_pwdata[0]
set port_zero_buffer ""
foreach iterm [[[$block findBTerm apb_pwdata\[0\]] getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set port_zero_buffer [$iterm getInst]
    }
}
if {$port_zero_buffer eq ""} {
    flow_fail "apb_pwdata\[0\] has no input buffer"
}

set previous $hold_zero
foreach bit {4 5 6 7} {
    set port [$block findBTerm apb_pwdata\[$bit\]]
    if {$port eq "NULL"} {
        flow_fail "no port apb_pwdata\[$bit\]"
    }
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [new_net apb_pwdata\[$bit\]]
        $port connect $port_net
    }
    touch $port_net
    set buffer [new_cell $port_buffer eco1_input_apb_pwdata_$bit]
    set buffered [new_net eco1_apb_pwdata_${bit}_net]
    connect $buffer A $port_net
    connect $buffer X $buffered
    place_near $buffer [list $port_zero_buffer]

    set flop [new_cell $flop_master [bit_name u_apb_bridge.hold_wdata $bit {$_DFF_P_}]]
    set q_net [new_net [bit_name u_apb_bridge.hold_wdata $bit]]
    connect $flop Q $q_net
    connect $flop D $buffered
    connect $flop RESET_B $hold_tie_net
    place_near $flop [list $hold_zero]
    connect $flop CLK [net_with_room [pin_net $hold_zero CLK] CLK [centre $hold_zero]]
    connect $flop $scan_enable_pin [net_with_room [pin_net $hold_zero $scan_enable_pin] $scan_enable_pin [centre $hold_zero]]
    set previous [chain_after $previous $flop]
    set hold_flop($bit) $flop
}

# acc_wdata[7:4] on clk, behind the access gate of acc_wdata[0]
set access_zero [register [bit_name u_apb_bridge.acc_wdata 0]]
set access_tie  [new_cell $tie_master eco1_acc_wdata_tie]
set access_tie_net [new_net eco1_acc_wdata_tie_net]
connect $access_tie L_HI $access_tie_net
place_near $access_tie [list $access_zero]

set previous $access_zero
foreach bit {4 5 6 7} {
    set flop [new_cell $flop_master [bit_name u_apb_bridge.acc_wdata $bit {$_DFF_P_}]]
    set q_net [new_net [bit_name u_apb_bridge.acc_wdata $bit]]
    connect $flop Q $q_net
    connect $flop D [pin_net $hold_flop($bit) Q]
    connect $flop RESET_B $access_tie_net
    place_near $flop [list $access_zero]
    connect $flop CLK [net_with_room [pin_net $access_zero CLK] CLK [centre $access_zero]]
    connect $flop $scan_enable_pin [net_with_room [pin_net $access_zero $scan_enable_pin] $scan_enable_pin [centre $access_zero]]
    set previous [chain_after $previous $flop]
    set access_flop($bit) $flop
}

# ============================================================================
# CTRL decode
# ============================================================================

# The register file's word address 1, decoded again from the access
# registers, and the write strobe of CTRL
proc address_net {bit} {
    return [existing_net [bit_name u_apb_bridge.acc_addr $bit]]
}

set address_cells {}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
    lappend address_cells [register [bit_name u_apb_bridge.acc_addr $bit]]
}

set low_zero [new_cell sg13g2_nor4_1 eco1_ctrl_decode_low]
foreach pin {A B C D} bit {1 2 3 4} {
    connect $low_zero $pin [address_net $bit]
}
connect $low_zero Y [new_net eco1_ctrl_decode_low_net]

set high_zero [new_cell sg13g2_nor4_1 eco1_ctrl_decode_high]
foreach pin {A B C D} bit {5 6 7 8} {
    connect $high_zero $pin [address_net $bit]
}
connect $high_zero Y [new_net eco1_ctrl_decode_high_net]

set end_bits [new_cell sg13g2_nor2b_1 eco1_ctrl_decode_end]
connect $end_bits A [address_net 9]
connect $end_bits B_N [address_net 0]
connect $end_bits Y [new_net eco1_ctrl_decode_end_net]

set select [new_cell sg13g2_and3_1 eco1_ctrl_select]
connect $select A [pin_net $low_zero Y]
connect $select B [pin_net $high_zero Y]
connect $select C [pin_net $end_bits Y]
set select_net [new_net eco1_ctrl_select_net]
connect $select X $select_net

set strobe [new_cell sg13g2_and3_1 eco1_ctrl_write]
connect $strobe A [existing_net u_apb_bridge.acc_valid]
connect $strobe B [existing_net u_apb_bridge.acc_write]
connect $strobe C $select_net
set strobe_net [new_net eco1_ctrl_write_net]
connect $strobe X $strobe_net

foreach cell [list $low_zero $high_zero $end_bits $select $strobe] {
    place_near $cell $address_cells
}

# ============================================================================
# antenna_off
# ============================================================================

# Beside CTRL.enable, on the same reset, in the chain after it
set enable_flop [register u_regs.enable]
set previous $enable_flop
foreach bit {0 1 2 3} {
    set flop [new_cell $flop_master [bit_name u_regs.antenna_off $bit {$_DFFE_PP0P_}]]
    set q_net [new_net [bit_name u_regs.antenna_off $bit]]
    connect $flop Q $q_net
    place_near $flop [list $enable_flop]
    connect $flop RESET_B [net_with_room [pin_net $enable_flop RESET_B] RESET_B [centre $enable_flop]]
    connect $flop CLK [net_with_room [pin_net $enable_flop CLK] CLK [centre $enable_flop]]
    connect $flop $scan_enable_pin [net_with_room [pin_net $enable_flop $scan_enable_pin] $scan_enable_pin [centre $enable_flop]]
    set previous [chain_after $previous $flop]

    set load [new_cell sg13g2_mux2_1 eco1_antenna_off_load_$bit]
    connect $load A0 $q_net
    connect $load A1 [pin_net $access_flop([expr {$bit + 4}]) Q]
    connect $load S $strobe_net
    set d_net [new_net eco1_antenna_off_next_${bit}_net]
    connect $load X $d_net
    connect $flop D $d_net
    place_near $load [list $enable_flop]
    set off_flop($bit) $flop
}
foreach cell [list $strobe] {
    place_near $cell [list $enable_flop [register u_apb_bridge.acc_valid]]
}

# ============================================================================
# Read data
# ============================================================================

# core_rdata[7:4] capture acc_rdata[7:4]. CTRL reads 0 there in release 1.0,
# so the field is ORed in under the CTRL select.
foreach bit {0 1 2 3} {
    set capture [register [bit_name u_apb_bridge.core_rdata [expr {$bit + 4}]]]
    set old_data [pin_net $capture D]
    set merge [new_cell sg13g2_a21o_1 eco1_ctrl_read_$bit]
    connect $merge A1 $select_net
    connect $merge A2 [pin_net $off_flop($bit) Q]
    connect $merge B1 $old_data
    set data_net [new_net eco1_ctrl_read_${bit}_net]
    connect $merge X $data_net
    connect $capture D $data_net
    place_near $merge [list $capture]
}

# ============================================================================
# Include mask
# ============================================================================

# The mask registers of the scheduler share one D net per partition. The
# partition's antenna_off bit clears it.
foreach bit {0 1 2 3} {
    set include [register [bit_name u_scheduler.include_mask $bit]]
    set last    [register [bit_name u_scheduler.last_mask $bit]]
    set old_mask [pin_net $include D]
    if {[pin_net $last D] ne $old_mask} {
        flow_fail "include_mask\[$bit\] and last_mask\[$bit\] have different D nets"
    }
    set clear [new_cell sg13g2_nor2b_1 eco1_mask_off_$bit]
    connect $clear A [pin_net $off_flop($bit) Q]
    connect $clear B_N $old_mask
    set mask_net [new_net eco1_mask_${bit}_net]
    connect $clear Y $mask_net
    connect $include D $mask_net
    connect $last D $mask_net
    place_near $clear [list $include $last]
}

# ============================================================================
# Sum step with no partition included
# ============================================================================

# The sum steps on (mask == 0) | (z_valid & mask), and now on
# (mask == 0 & any z_valid) | (z_valid & mask), so that a block with no
# partition follows the result streams. In the netlist the step is
# active & nand3(|mask, ...): the OR of the mask bits gets the NOR of the
# four z_valid registers beside it.
proc source_net {net} {
    while {1} {
        set driver [driver_inst $net]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [pin_net $driver A]
    }
}

set step_gate [driver_inst [pin_net [register u_sum.pair_valid] D]]
set step_term ""
foreach iterm [$step_gate getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "u_sum.active"} {
        set step_term [$iterm getNet]
    }
}
if {$step_term eq ""} {
    flow_fail "no step term beside u_sum.active"
}
set mask_nets {}
foreach bit {0 1 2 3} {
    lappend mask_nets [bit_name u_sum.mask $bit]
}
set any_mask_pin ""
foreach iterm [[driver_inst $step_term] getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set gate [driver_inst [$iterm getNet]]
    if {![string match sg13g2_or4_* [[$gate getMaster] getName]]} {
        continue
    }
    set sources {}
    foreach input [$gate getITerms] {
        if {[$input isInputSignal]} {
            lappend sources [source_net [$input getNet]]
        }
    }
    if {[lsort $sources] eq [lsort $mask_nets]} {
        set any_mask_pin $iterm
    }
}
if {$any_mask_pin eq ""} {
    flow_fail "no OR of the four u_sum.mask bits in the step term"
}
set step_cell [$any_mask_pin getInst]

set no_result [new_cell sg13g2_nor4_1 eco1_sum_no_result]
foreach pin {A B C D} bit {0 1 2 3} {
    connect $no_result $pin [existing_net [bit_name u_sum.z_valid_pin $bit]]
}
connect $no_result Y [new_net eco1_sum_no_result_net]

set hold_step [new_cell sg13g2_or2_1 eco1_sum_step_hold]
connect $hold_step A [$any_mask_pin getNet]
connect $hold_step B [pin_net $no_result Y]
connect $hold_step X [new_net eco1_sum_step_hold_net]
connect $step_cell [[$any_mask_pin getMTerm] getName] [pin_net $hold_step X]
place_near $no_result [list $step_cell]
place_near $hold_step [list $step_cell]

# ============================================================================
# Placement and global route
# ============================================================================

# Only the new cells move: every start cell is locked while the placer finds
# them free sites, and gets its status back afterwards.
proc place_new_cells {} {
    set block  [ord::get_db_block]
    set status [dict create]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::added $inst] >= 0} {
            continue
        }
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_connect
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name] && [$inst getPlacementStatus] ne [dict get $status $name]} {
            $inst setPlacementStatus [dict get $status $name]
        }
    }
    check_placement
}

# The touched nets lose their wires, and the router's incremental step gives
# them new guides.
proc route_touched {} {
    foreach name [dict keys $::touched] {
        set net [dict get $::touched $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
}

place_new_cells
route_touched
report_corner_timing eco_groute

# ============================================================================
# Hold on the new paths
# ============================================================================

# Register inputs that the ECO drives get the flow's hold margin, by a delay
# cell at the pin. Only these pins are repaired, so the rest of the routed
# top keeps its cells and wires.
proc eco_pin {inst pin} {
    set name [string map {[ \\[ ] \\]} "[$inst getName]/$pin"]
    set found [get_pins -quiet $name]
    if {[llength $found] != 1} {
        flow_fail "no single timing pin for [$inst getName]/$pin"
    }
    return $found
}

proc repair_eco_hold {round} {
    global hold_margin
    set inserted 0
    foreach {inst pin} $::endpoints {
        set timing_pin [eco_pin $inst $pin]
        set hold  [get_property $timing_pin slack_min]
        set setup [get_property $timing_pin slack_max]
        if {$hold >= $hold_margin} {
            continue
        }
        set master [expr {$hold_margin - $hold > 0.08 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
        if {$setup < 1.0} {
            flow_fail "[$inst getName]/$pin needs hold repair but has only $setup ns of setup slack"
        }
        set index [llength $::added]
        set cell  [new_cell $master hold_eco1_$index]
        set net   [pin_net $inst $pin]
        set delayed [new_net hold_eco1_${index}_net]
        connect $cell A $net
        connect $cell X $delayed
        connect $inst $pin $delayed
        place_near $cell [list $inst]
        puts [format "Hold at eco round %d: %s/%s %.3f ns, %s added" $round [$inst getName] $pin $hold $master]
        incr inserted
    }
    return $inserted
}

set hold_cells 0
foreach round {1 2 3} {
    set inserted [repair_eco_hold $round]
    if {$inserted == 0} {
        break
    }
    incr hold_cells $inserted
    global_route -start_incremental
    place_new_cells
    route_touched
}

puts "ECO hold cells added: $hold_cells"

# Worst slack over the ECO's register inputs
set worst_hold  1e9
set worst_setup 1e9
foreach {inst pin} $::endpoints {
    set timing_pin [eco_pin $inst $pin]
    set worst_hold  [expr {min($worst_hold, [get_property $timing_pin slack_min])}]
    set worst_setup [expr {min($worst_setup, [get_property $timing_pin slack_max])}]
}
puts [format "Timing at eco_groute on the ECO's %d register inputs: setup %.3f ns, hold %.3f ns" \
    [expr {[llength $::endpoints] / 2}] $worst_setup $worst_hold]
if {$worst_hold < 0.0 || $worst_setup < 0.0} {
    flow_fail "the ECO's register inputs miss timing at global route"
}

puts "ECO cells: [llength $::added] added, [dict size $::touched] nets touched"
set report [open $reports_dir/eco.changes.rpt w]
foreach inst $::added {
    lassign [$inst getLocation] x y
    puts $report [format "cell %-44s %-20s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
foreach name [lsort [dict keys $::touched]] {
    puts $report "net $name"
}
close $report

# ============================================================================
# Detailed route
# ============================================================================

# The router moves other nets' wires to make way for new ones. Near the ECO
# every other net is therefore held: its wires become special wires, which
# the router leaves in place, and get their own form back after the route.
set region_margin [expr {int(20 * $unit)}]
set regions {}
foreach name [dict keys $::touched] {
    set net [dict get $::touched $name]
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend regions [list [expr {[$box xMin] - $region_margin}] [expr {[$box yMin] - $region_margin}] \
                              [expr {[$box xMax] + $region_margin}] [expr {[$box yMax] + $region_margin}]]
    }
}

proc near_eco {box regions} {
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            return 1
        }
    }
    return 0
}

# A net whose low wires cross a new cell's pins makes way for them, and is
# routed again with the touched nets.
set new_boxes {}
foreach inst $::added {
    lappend new_boxes [$inst getBBox]
}

proc crosses_new_cell {wire boxes} {
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {Metal1 Metal2}} {
            continue
        }
        foreach box $boxes {
            if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]
                    && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

set held    {}
set crossed {}
foreach net [$block getNets] {
    if {[dict exists $::touched [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || ![near_eco [$wire getBBox] $regions]} {
        continue
    }
    if {[crosses_new_cell $wire $new_boxes]} {
        lappend crossed [$net getName]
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
puts "ECO route: [llength $held] nets near the ECO held, [dict size $::touched] touched and [llength $crossed] crossing new cells routed"
set report [open $reports_dir/eco.changes.rpt a]
foreach name [lsort $crossed] {
    puts $report "crossed $name"
}
close $report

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

set antenna_nets [check_antennas -report_file $reports_dir/eco.antenna.rpt]
puts "Antennas at eco: $antenna_nets nets over the ratio"
if {$antenna_nets > 0} {
    flow_fail "$antenna_nets nets break the antenna rules"
}

# ============================================================================
# Fill and results
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement

check_constrained_but_open_inputs
check_macros
check_supplies eco
check_clock_fanout
report_scan_enable

save_stage eco
write_def $results_dir/eco.def
write_verilog $results_dir/eco.v

extract_parasitics -ext_model_file $rcx_rules -for_timing
read_checked_sdc $::env(SDC_FILE)
report_corner_timing eco
report_stage_timing eco
