# ----------------------------------------------------------------------------
# floorplan.tcl
# Partition die, rows, tracks, SRAMs and pins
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

# The core's corner is snapped onto the site grid, so the tracks are counted
# from where it lands.
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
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
    set offset_x [expr {$layer eq $pin_layer ? $pin_track_x : $track_x}]
    make_tracks $layer -x_offset $offset_x -x_pitch $track_pitch_x \
        -y_offset $track_y -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ============================================================================
# SRAMs
# ============================================================================

proc find_sram {role} {
    lassign $role master pattern
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        flow_fail "expected one $master named $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc sram_size {inst} {
    set unit   [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
}

proc put_sram {inst x y} {
    global track_x track_y track_pitch_x track_pitch_y
    set x [snap_down $x $track_x $track_pitch_x]
    set y [snap_down $y $track_y $track_pitch_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "%-40s %-32s (%8.2f %8.2f) R0" [$inst getName] [[$inst getMaster] getName] $x $y]
}

set sample    [find_sram $sram_sample]
set transform [find_sram $sram_transform]
set coef      [find_sram $sram_coef]
set weight    [find_sram $sram_weight]

# North row, pins facing south into the FFT band
lassign [sram_size $sample] width height
put_sram $sample $core_x0 [expr {$core_y1 - $height}]
lassign [sram_size $transform] width height
put_sram $transform [expr {$core_x1 - $width}] [expr {$core_y1 - $height}]

# Second row below the FFT band, the gap on the east side next to clk.
# The coefficient SRAM stands 20 tracks off the core's west edge, so that the
# nets that pass its west end between the bands get a channel whose rows the
# halo cuts, free of cells and supply vias. Flush with the edge, the 10 um die
# margin beside it overflowed at global route.
set coef_west_gap [expr {20 * $track_pitch_x}]
lassign [sram_size $coef] width height
put_sram $coef [expr {$core_x0 + $coef_west_gap}] [expr {$second_row_top - $height}]
lassign [sram_size $weight] width height
put_sram $weight [expr {$core_x1 - $east_gap_width - $width}] [expr {$second_row_top - $height}]

check_macros

# Halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows between two SRAMs closer than the channel width
# The channel holds no cells, yet each of its rows took a via stack from its
# rail up to the TopMetal1 strap over it, and those stacks cost the channel
# a third of its upright tracks at global route. Every row that lies wholly
# inside the gap, halos included, is removed with its rail and strap vias.
set block [ord::get_db_block]
set halo  [expr {round($macro_halo * $unit)}]
set channels {}
foreach west [list $coef $sample] east [list $weight $transform] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$east_box xMin] - [$west_box xMax] < $sram_channel_width * $unit} {
        lappend channels [list [$west_box xMax] [$east_box xMin] \
            [expr {max([$west_box yMin], [$east_box yMin]) - $halo}] \
            [expr {min([$west_box yMax], [$east_box yMax]) + $halo}]]
    }
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $channels {
        lassign $channel x0 x1 y0 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "Channel: $removed rows removed between the SRAMs"

# ============================================================================
# Pins
# ============================================================================

foreach {x_start names} $south_pins {
    set ports {}
    foreach name $names {
        set ports [concat $ports [port_bits $name]]
    }
    place_south_row $ports $pin_layer [snap_down $x_start $pin_track_x $track_pitch_x] $pin_pitch $pin_length
}

# The clock pin spans two tracks, so that the top's tracks cross it in both
# rows of partitions
lassign $die_area die_x0 die_y0 die_x1 die_y1
set clock_y [snap_down [expr {($die_y0 + $die_y1) / 2.0}] $track_y $track_pitch_y]
place_pin -pin_name clk -layer $clock_layer -pin_size {2.0 0.84} \
    -location [list [expr {$die_x1 - 1.0}] $clock_y]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    flow_fail "ports without a pin: $unplaced"
}

# ============================================================================
# Utilization at the start
# ============================================================================

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $unit / $unit}]
}
set core_size [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "Utilization at the start: %.1f %% (%.0f um2 of cells and SRAMs in %.0f um2 of core)" \
    [expr {100.0 * $cell_area / $core_size}] $cell_area $core_size]

# ============================================================================
# Tie cells
# ============================================================================

# The SRAM wrappers tie the BIST and mask pins, hundreds of them, to two tie
# cells. Each pin gets a tie cell of its own beside it instead of a tree of
# buffers behind one.
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI

save_stage 1_floorplan
