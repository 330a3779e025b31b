# ----------------------------------------------------------------------------
# grid.tcl
# Top power grid
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 2_scan

# ============================================================================
# Global connections
# ============================================================================

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $power_net  -pin_pattern {^VDD!$}
add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Core grid
# ============================================================================

set block   [ord::get_db_block]
set unit    [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($unit)}]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# The offset counts from the core's edge to the first strap's centre
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing $strap_spacing -offset [expr {$strap_offset - $core_x0}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $upper_width -pitch $upper_pitch \
    -spacing $upper_spacing -offset $upper_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# Partitions
# ============================================================================

define_pdn_grid -name partition -macro -cells {^fdic_part$} -grid_over_boundary \
    -halo 0 -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ============================================================================
# SRAMs
# ============================================================================

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary \
    -halo $sram_grid_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ============================================================================
# TopMetal1 keep-out
# ============================================================================

# TopMetal1 straps belong to the strip and the central channel. Over the
# partitions and the row channel the layer is left to the wires that cross to
# the far partitions, so blockages hold the straps off while the grid is built.
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fdic_part"} {
        set box [$inst getBBox]
        lappend blockages [odb::dbObstruction_create $block $top_layer \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lassign $central_channel channel_x0 channel_x1
lassign $row_channel channel_y0 channel_y1
set die [$block getDieArea]
foreach {x0 x1} [list [$die xMin] [expr {round($channel_x0 * $unit)}] \
                      [expr {round($channel_x1 * $unit)}] [$die xMax]] {
    lappend blockages [odb::dbObstruction_create $block $top_layer $x0 \
        [expr {round($channel_y0 * $unit)}] $x1 [expr {round($channel_y1 * $unit)}]]
}

pdngen

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

check_supplies 3_grid 1

save_stage 3_grid
