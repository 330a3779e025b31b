# ----------------------------------------------------------------------------
# htree.tcl
# Top clock H-tree from the clk pin to the partition taps
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock.tcl

load_stage 4_place $repair_corners

set block  [ord::get_db_block]
set db     [ord::get_db]
set master [$db findMaster $htree_buffer]
if {$master eq "NULL"} {
    flow_fail "no cell $htree_buffer"
}

# ============================================================================
# Ends of the legs
# ============================================================================

set clock_port [$block findBTerm clk]
lassign [box_centre [$clock_port getBBox]] pin_x pin_y
set clock_net [$clock_port getNet]

# Column channel between the west and east partitions, row channel between
# the south and north ones
set south_west [[partition_inst u_part0] getBBox]
set south_east [[partition_inst u_part2] getBBox]
set north_west [[partition_inst u_part1] getBBox]
set channel_x  [expr {([microns [$south_west xMax]] + [microns [$south_east xMin]]) / 2.0}]
set crossing_y [expr {([microns [$south_west yMax]] + [microns [$north_west yMin]]) / 2.0}]

# Arms end level with the taps, which face each other across the channel
foreach {arm west east} {south u_part0 u_part2 north u_part1 u_part3} {
    set west_y [lindex [box_centre [[tap_iterm $west] getBBox]] 1]
    set east_y [lindex [box_centre [[tap_iterm $east] getBBox]] 1]
    if {abs($west_y - $east_y) > 0.01} {
        flow_fail "taps of $west and $east lie at y $west_y and $east_y"
    }
    set arm_y($arm) $west_y
}
if {abs(($crossing_y - $arm_y(south)) - ($arm_y(north) - $crossing_y)) > 0.5} {
    flow_fail "arms of [format %.1f [expr {$crossing_y - $arm_y(south)}]] and [format %.1f [expr {$arm_y(north) - $crossing_y}]] um are unequal"
}

# The trunk runs west one row above the halo of the SRAM row
set sram_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set sram_top [expr {max($sram_top, [microns [[$inst getBBox] yMax]])}]
    }
}
set trunk_y [expr {$sram_top + $macro_halo + 1.5 * $row_height}]

# The top branch drops back down the channel to the mean height of the top's
# own clock pins, where the tree builder takes over
set sinks {}
set sink_y 0.0
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fdic_part"} {
        continue
    }
    lappend sinks $iterm
    set sink_y [expr {$sink_y + [lindex [box_centre [$iterm getBBox]] 1]}]
}
if {[llength $sinks] == 0} {
    flow_fail "clk reaches no pin of the top"
}
set branch_y [expr {min(max($sink_y / [llength $sinks], $trunk_y), [microns [$south_west yMin]] - $macro_halo)}]

puts [format "H-tree ends: pin (%.2f %.2f), trunk y %.2f, channel x %.2f, crossing y %.2f, arms to y %.2f and %.2f, top branch to y %.2f" \
    $pin_x $pin_y $trunk_y $channel_x $crossing_y $arm_y(south) $arm_y(north) $branch_y]

# ============================================================================
# Buffers
# ============================================================================

# A buffer centred on the point. Its output net takes the buffer's name with
# _net added, since a netlist can't give a cell and a wire one name.
proc htree_buffer {name x y input_net {output_name ""}} {
    global master block
    set inst [odb::dbInst_create $block $master $name]
    set x0 [expr {round(($x - [microns [$master getWidth]] / 2.0) * [$block getDbUnitsPerMicron])}]
    set y0 [expr {round(($y - [microns [$master getHeight]] / 2.0) * [$block getDbUnitsPerMicron])}]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block [expr {$output_name eq "" ? "${name}_net" : $output_name}]]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $input_net
        } else {
            $iterm connect $output
        }
    }
    return $output
}

proc htree_leg {leg x0 y0 x1 y1 input_net {last_name ""} {last_net ""}} {
    global htree_prefix htree_buffer_spacing
    set points [leg_points $x0 $y0 $x1 $y1 $htree_buffer_spacing]
    set net $input_net
    set index 0
    foreach point $points {
        incr index
        set name $htree_prefix${leg}_$index
        set output ""
        if {$index == [llength $points]} {
            if {$last_name ne ""} {
                set name $last_name
            }
            set output $last_net
        }
        set net [htree_buffer $name {*}$point $net $output]
    }
    puts [format "H-tree leg %-6s %7.1f um, %d buffers" $leg [expr {hypot($x1 - $x0, $y1 - $y0)}] [llength $points]]
    return $net
}

# Root above the SRAM row
set root_net [htree_buffer ${htree_prefix}root $pin_x $trunk_y $clock_net]

# The port's wire climbs over the SRAM row on TopMetal1 and reaches no
# diffusion but the root's gate, which breaks the antenna ratio there. The
# trunk is held from repair, so the diode is placed here.
set diode [odb::dbInst_create $block [$db findMaster $antenna_cell] ${htree_prefix}root_diode]
lassign [[$block findInst ${htree_prefix}root] getLocation] root_x root_y
$diode setLocation [expr {$root_x - [[$diode getMaster] getWidth]}] $root_y
$diode setPlacementStatus PLACED
foreach iterm [$diode getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm connect $clock_net
    }
}

# West along the strip on Metal5, north up the column channel on TopMetal1
set west_net  [htree_leg west  $pin_x $trunk_y $channel_x $trunk_y $root_net]
set cross_net [htree_leg riser $channel_x $trunk_y $channel_x $crossing_y $west_net $htree_cross]

# Equal arms, each ending in a buffer between two taps
set arm_net(south) [htree_leg south $channel_x $crossing_y $channel_x $arm_y(south) $cross_net]
set arm_net(north) [htree_leg north $channel_x $crossing_y $channel_x $arm_y(north) $cross_net]
foreach {partition arm} {u_part0 south u_part2 south u_part1 north u_part3 north} {
    set tap [tap_iterm $partition]
    $tap disconnect
    $tap connect $arm_net($arm)
}

# The top's own pins hang on a branch from the crossing, so that the leg up
# to it is shared by every register of the five instances.
set top_net [htree_leg branch $channel_x $crossing_y $channel_x $branch_y $cross_net "" $htree_top_net_name]
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $top_net
}
puts "H-tree: [llength [htree_insts]] cells, [llength $sinks] top clock pins moved to $htree_top_net_name"

global_connect

# ============================================================================
# Placement and wires
# ============================================================================

# Buffers in the column channel join the group of its exclusive region,
# which keeps every other cell out. The buffers are legalised once and then
# fixed, so that later placement and repair leave the tree as built.
set group [$block findGroup $clock_channel_name]
if {$group eq "NULL"} {
    flow_fail "no group $clock_channel_name for the column channel"
}
set channel_box [lindex [[$group getRegion] getBoundaries] 0]
set members 0
foreach inst [htree_insts] {
    lassign [$inst getLocation] x y
    if {$x >= [$channel_box xMin] && $x <= [$channel_box xMax] && $y >= [$channel_box yMin] && $y <= [$channel_box yMax]} {
        $group addInst $inst
        incr members
    }
}
puts "H-tree: $members buffers in the column channel"
detailed_placement
foreach inst [htree_insts] {
    $inst setPlacementStatus FIRM
}
check_placement

set trunk_nets [concat [list $clock_net] [htree_nets] [list [$block findNet $htree_top_net_name]]]
set trunk_names {}
foreach net $trunk_nets {
    lappend trunk_names [$net getName]
}
set_dont_touch [concat [lrange $trunk_names 0 end-1] [lmap inst [htree_insts] {$inst getName}]]

# The trunk keeps to Metal5 and TopMetal1, with double width and spacing on
# Metal5. TopMetal1 is wide enough as drawn, and the column channel has
# tracks for the riser, the branch and an arm side by side only at single
# width. The top branch's last net is left to the tree builder.
create_ndr -name clock_trunk -width {Metal5 *2} -spacing {Metal5 *2}
foreach name [lrange $trunk_names 0 end-1] {
    assign_ndr -ndr clock_trunk -net $name
}

foreach inst [htree_insts] {
    lassign [box_centre [$inst getBBox]] x y
    puts [format "H-tree buffer %-24s at (%8.2f %8.2f)" [$inst getName] $x $y]
}

# ============================================================================
# Results
# ============================================================================

set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set arrivals {}
foreach partition $partition_names {
    lappend arrivals [format %.3f [pin_arrival $partition/clk]]
}
puts "H-tree taps at 5_htree, latest corner: $arrivals ns"
check_macros
check_supplies 5_htree

save_stage 5_htree
