# ----------------------------------------------------------------------------
# cts.tcl
# Top branch tree, pclk tree and repair behind them
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock.tcl

load_stage 5_htree $repair_corners

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
report_corner_timing 5_htree

# ============================================================================
# Tree builder
# ============================================================================

# The builder takes the whole clock. The H-tree's buffers and nets are held
# by dont_touch, so it builds below the top branch's last net alone and
# balances the gated registers with the rest, which it does not across
# separate trees of -clk_nets.
clock_tree_synthesis -sink_clustering_size $max_fanout -max_skew $clock_skew_target -apply_ndr none
set_propagated_clock [all_clocks]
report_cts -out_file $reports_dir/5_cts.cts.rpt

foreach inst [htree_insts] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        flow_fail "H-tree buffer [$inst getName] was moved or rebuilt by the tree builder"
    }
}
set htree_names [lmap inst [htree_insts] {$inst getName}]
foreach partition $partition_names {
    set driver [[[tap_iterm $partition] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getName] ni $htree_names} {
        flow_fail "tap $partition is no longer driven by the H-tree"
    }
}
set driver [[$block findNet $htree_top_net_name] getFirstOutput]
if {$driver eq "NULL" || [[$driver getInst] getName] ni $htree_names} {
    flow_fail "$htree_top_net_name is no longer driven by the H-tree"
}

# ============================================================================
# Top branch delay
# ============================================================================

# The branch is delayed at its root until the mean arrival at the top's clk
# registers meets the taps plus the partitions' own insertion. It is judged
# at the slow corner without derates, on the placement estimate. That
# estimate gives the long trunk legs the lower layers' resistance and puts
# the top branch some 0.07 ns later than extraction does, so a branch that
# reads a little late here is left as it is. The routed clock report holds
# both corners to the budget.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
estimate_parasitics -placement

proc branch_offset {} {
    unset_timing_derate
    set taps   [tap_figures slow]
    set target [expr {[tcl::mathop::+ {*}[dict get $taps arrivals]] / 4.0 + [dict get $taps inside_max]}]
    lassign [arrival_stats [own_clock_pins clk]] low mean high
    read_checked_sdc $::env(SDC_FILE)
    return [expr {$target - $mean}]
}

# Each delay buffer goes beside the branch's last H-tree buffer and takes
# over its loads, so that it drives the same wire as that buffer did.
set offset [branch_offset]
puts [format "Top branch at 5_cts before delay: %+.3f ns against the taps plus partition" [expr {-$offset}]]
set delays {}
while {$offset > $branch_balance_limit / 4.0} {
    set top_net [$block findNet $htree_top_net_name]
    set loads {}
    foreach iterm [$top_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    set place [box_centre [[[$top_net getFirstOutput] getInst] getBBox]]
    set buffer [insert_buffer -load_pins [get_pins $loads] -buffer_cell $branch_delay_cell \
        -location $place -buffer_name ${htree_prefix}delay -net_name ${htree_prefix}delay_net]
    detailed_placement
    estimate_parasitics -placement
    set last   $offset
    set offset [branch_offset]
    if {$offset >= $last} {
        flow_fail "a delay buffer on the top branch did not move it"
    }

    # A buffer that overshoots further than the miss it mends is taken out
    if {abs($offset) > abs($last)} {
        remove_buffers [get_full_name $buffer]
        estimate_parasitics -placement
        set offset [branch_offset]
        break
    }
    lappend delays $buffer
    if {[llength $delays] > 40} {
        flow_fail "the top branch is still [format %.3f $offset] ns early after 40 delay buffers"
    }
}

# The branch's root can only make the top later. A branch that reads later
# than half the estimate's allowance delays the taps instead, by the same
# buffer at the end of each arm, which moves all four taps alike.
set group [$block findGroup $clock_channel_name]
set arm_delays {}
while {$offset < -$branch_estimate_limit / 2.0} {
    set step [expr {[llength $arm_delays] / 2 + 1}]
    foreach {arm partition} {south u_part0 north u_part1} {
        set arm_net [[tap_iterm $partition] getNet]
        set taps [lmap iterm [$arm_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set last [[$arm_net getFirstOutput] getInst]
        set name ${htree_prefix}${arm}_delay_$step
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_delay_cell] $name]
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        $group addInst $buffer
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        unset_dont_touch [$arm_net getName]
        foreach tap $taps {
            $tap disconnect
            $tap connect $output
        }
        foreach iterm [$buffer getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            $iterm connect [expr {[$mterm getIoType] eq "INPUT" ? $arm_net : $output}]
        }
        set_dont_touch [list [$arm_net getName] [$output getName]]
        lappend arm_delays $buffer
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set last   $offset
    set offset [branch_offset]
    if {$offset <= $last} {
        flow_fail "a delay buffer on the arms did not move the taps"
    }
    if {[llength $arm_delays] > 8} {
        flow_fail "the top branch is still [format %.3f [expr {-$offset}]] ns late after 4 arm delays"
    }
}
puts [format "Top branch at 5_cts: %d delay buffers, %d on the arms, %+.3f ns against the taps plus partition" \
    [llength $delays] [llength $arm_delays] [expr {-$offset}]]
if {$offset < -$branch_estimate_limit} {
    flow_fail [format "top branch arrives %.3f ns late on the estimate" [expr {-$offset}]]
}
detailed_placement
foreach inst [htree_insts] {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst [htree_insts] {$inst getName}]

# ============================================================================
# Repair
# ============================================================================

# Port delays follow the tree once it is built
read_checked_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_corner_timing 5_cts_tree

set before_repair [hold_repair_start]
repair_setup -placement
pad_sram_hold
pad_input_hold

# Shift paths run flop to flop with no logic, so scan_en is freed while hold
# is repaired, or the shift mode would see them unrepaired.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
hold_repair_count $before_repair 5_cts

detailed_placement
global_connect
check_placement

# ============================================================================
# Results
# ============================================================================

# Repair may have resized the register that the port delays refer to
read_checked_sdc $::env(SDC_FILE)
estimate_parasitics -placement
check_constrained_but_open_inputs
check_macros
check_supplies 5_cts
check_clock_fanout
report_corner_timing 5_cts
report_stage_timing 5_cts

save_stage 5_cts
