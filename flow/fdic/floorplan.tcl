# ----------------------------------------------------------------------------
# floorplan.tcl
# Top die, rows, tracks, partitions, SRAMs and pins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_libraries slow
read_verilog $::env(NETLIST)
link_design $design_name
read_checked_sdc $::env(SDC_FILE)
check_constrained
source $rc_script
set_dont_use $dont_use_cells

# ============================================================================
# Die, core and rows
# ============================================================================

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($unit)}]
set core_y0 [expr {[$core yMin] / double($unit)}]
set core_x1 [expr {[$core xMax] / double($unit)}]
set core_y1 [expr {[$core yMax] / double($unit)}]
set track_x [expr {fmod($core_x0, $track_pitch_x)}]
set track_y [expr {fmod($core_y0, $track_pitch_y)}]

# ============================================================================
# Tracks
# ============================================================================

foreach layer $lower_layers {
    set offset_x [expr {$layer eq "Metal4" ? $block_pin_track_x : $track_x}]
    make_tracks $layer -x_offset $offset_x -x_pitch $track_pitch_x \
        -y_offset $track_y -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset $top_track_x -x_pitch $top_track_pitch \
    -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ============================================================================
# Partitions
# ============================================================================

foreach partition $partitions {
    lassign $partition name x y orientation
    if {[$block findInst $name] eq "NULL"} {
        flow_fail "no partition $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "%-10s (%7.2f %7.2f) %s" $name $x $y $orientation]
}

# ============================================================================
# SRAMs
# ============================================================================

proc srams_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

# Mirrored about x so that the pins face north into the logic band; spread
# evenly across the core with the outer ones flush with its edges
set row_insts {}
set row_width 0.0
foreach entry $sram_row {
    lassign $entry master index
    set name [lindex [srams_of $master] $index]
    if {$name eq ""} {
        flow_fail "no SRAM $index of $master"
    }
    lappend row_insts $name
    set row_width [expr {$row_width + [[[$block findInst $name] getMaster] getWidth] / double($unit)}]
}
set gap [expr {($core_x1 - $core_x0 - $row_width) / ([llength $row_insts] - 1)}]
set x $core_x0
foreach name $row_insts {
    set width [expr {[[[$block findInst $name] getMaster] getWidth] / double($unit)}]
    set place_x [expr {$name eq [lindex $row_insts end] ? $core_x1 - $width : $x}]
    set place_x [snap_down $place_x $track_x $track_pitch_x]
    place_macro -macro_name $name -location [list $place_x $core_y0] -orientation MX -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "%-32s (%7.2f %7.2f) MX" $name $place_x $core_y0]
    set x [expr {$x + $width + $gap}]
}

check_macros

# ============================================================================
# Rows
# ============================================================================

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The row channel carries wires only; rows stay where it meets the central
# channel, which holds the clock arms.
lassign $central_channel channel_x0 channel_x1
lassign $row_channel channel_y0 channel_y1
set keep_x0 [expr {round(($channel_x0 + $macro_halo) * $unit)}]
set keep_x1 [expr {round(($channel_x1 - $macro_halo) * $unit)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($channel_y0 * $unit) || [$box yMax] > round($channel_y1 * $unit)} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set step   [$site getWidth]
    set x      [$box xMin]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set first [expr {$keep_x0 + ($step - ($keep_x0 - $x) % $step) % $step}]
    set count [expr {($keep_x1 - $first) / $step}]
    odb::dbRow_create $block ${name}_channel $site $first $y $orient HORIZONTAL $count $step
}

# The gaps between the SRAMs carry the pin wires north and get no rows
set sram_edges {}
foreach name $row_insts {
    set box [[$block findInst $name] getBBox]
    lappend sram_edges [list [$box xMin] [$box xMax] [$box yMax]]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach left [lrange $sram_edges 0 end-1] right [lrange $sram_edges 1 end] {
        if {[$box xMin] >= [lindex $left 1] && [$box xMax] <= [lindex $right 0]
                && [$box yMax] <= max([lindex $left 2], [lindex $right 2])} {
            odb::dbRow_destroy $row
            break
        }
    }
}

# ============================================================================
# Pins
# ============================================================================

# South edge, west to east in the hub's order
set hub_order {
    ant0_data ant0_valid ant1_data ant1_valid ant2_data ant2_valid ant3_data ant3_valid
    usr_data usr_user usr_pair usr_valid usr_ready
    coef_data coef_addr coef_ant coef_valid coef_ready
    out_data out_valid out_ready
    pclk presetn apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_prdata
    apb_pready apb_pslverr
    clk rst_n test_mode scan_en scan_in scan_out
}
set ports {}
foreach name $hub_order {
    set ports [concat $ports [port_bits $name]]
}
if {[llength $ports] != 368} {
    flow_fail "[llength $ports] ports in the hub order, not 368"
}
place_south_row $ports $pin_layer $pin_first_x $pin_pitch $pin_length

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"
            && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    flow_fail "ports without a pin: $unplaced"
}

# ============================================================================
# Unread inputs
# ============================================================================

# An input that nothing reads would stay a bare TopMetal1 pin, which a later
# change could only reach through TopVia1, Metal5 and Via4. A diode in the
# lowest row north of the pin gives the router a Metal1 pin to take the net
# down to, and protects the gate that a change hangs on it. The scan inputs
# are read once the chains are stitched, and keep no diode.
set scan_ports [lmap chain $scan_chains {lindex $chain 0}]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_width  [$diode_master getWidth]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}
            || [$bterm getName] in $scan_ports || ($net ne "NULL" && [llength [$net getITerms]] > 0)} {
        continue
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set lowest ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $pin_x - $diode_width && $pin_x + $diode_width <= [$box xMax]
                && ($lowest eq "" || [$box yMin] < [[$lowest getBBox] yMin])} {
            set lowest $row
        }
    }
    if {$lowest eq ""} {
        flow_fail "no row north of the pin of [$bterm getName]"
    }
    set box  [$lowest getBBox]
    set step [$lowest getSpacing]
    set x [expr {[$box xMin] + (($pin_x - [$box xMin]) / $step) * $step}]
    set diode [odb::dbInst_create $block $diode_master port_diode_[incr diodes]]
    $diode setOrient [$lowest getOrient]
    $diode setLocation $x [$box yMin]
    $diode setPlacementStatus FIRM
    foreach iterm [$diode getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            $iterm connect $net
        }
    }
    $diode setDoNotTouch 1
    # The repair would otherwise put a port buffer in front of the diode
    $net setDoNotTouch 1
    puts [format "Unread input %-16s diode %s at (%.2f %.2f)" [$bterm getName] [$diode getName] \
        [expr {$x / double($unit)}] [expr {[$box yMin] / double($unit)}]]
}
puts "Unread inputs: $diodes with a diode"

# ============================================================================
# Tie cells
# ============================================================================

repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI

save_stage 1_floorplan
