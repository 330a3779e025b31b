# ----------------------------------------------------------------------------
# grid.tcl
# Partition power grid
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

# Rails feed straight up to the TopMetal1 straps, which are the supply pins
# that the top reaches from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary
# Four cuts a rail, not the strap's full width. The full-width stack under
# each strap blocked nine upright tracks of Metal2 and Metal4 in every row
# and left its gcell column a third of its capacity. Four Via1 cuts carry
# 1.6 mA against the 0.44 mA of the rail itself.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# ============================================================================
# SRAM grid
# ============================================================================

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary \
    -halo $sram_grid_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies 3_grid 1

save_stage 3_grid
