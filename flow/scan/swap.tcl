# ----------------------------------------------------------------------------
# swap.tcl
# Scan flop swap after the floorplan
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../$::env(DESIGN)/setup.tcl

load_stage 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Scan enable
# ============================================================================

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    flow_fail "no scan_en port"
}
set enable_net [$enable_port getNet]

# ============================================================================
# Swap
# ============================================================================

# The scan flop has two pins more, so each flop is made anew under its own
# name and takes over the nets pin by pin. The scan data pins stay open until
# the chains are stitched by location.
proc swap_to_scan {inst scan_master enable_net} {
    global scan_enable_pin
    set block [ord::get_db_block]
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        set iterm [$scan_inst findITerm $pin]
        if {$iterm eq "NULL"} {
            flow_fail "[$scan_master getName] has no pin $pin for $name"
        }
        $iterm connect $net
    }
    [$scan_inst findITerm $scan_enable_pin] connect $enable_net
}

set swapped 0
set plain   {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[info exists scan_equivalent($master_name)]} {
        swap_to_scan $inst [$db findMaster $scan_equivalent($master_name)] $enable_net
        incr swapped
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
              && ![string match sg13g2_sdf* $master_name]
              && ![string match sg13g2_*lgcp* $master_name]} {
        lappend plain [$inst getName]
    }
}

if {[llength $plain] > 0} {
    puts "Registers without a scan twin: [lrange $plain 0 9]"
    flow_fail "[llength $plain] registers stay out of scan"
}
puts "Scan: $swapped flops swapped to scan flops, scan_en on each"

save_stage 2_scan
