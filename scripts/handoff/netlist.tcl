# ----------------------------------------------------------------------------
# netlist.tcl
# Power-aware netlists of the canceller for integration
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../../flow/fdic/setup.tcl

set mode   $::env(NETLIST_MODE)
set output $::env(NETLIST_OUT)

proc fail {text} {
    puts "FAIL netlist $::mode: $text"
    exit 1
}

# Supply pins of the cells and SRAMs, as the grids of both levels join them
proc connect_supplies {} {
    global power_net ground_net
    add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
    add_global_connection -net $power_net  -pin_pattern {^VDD!$}
    add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$}
    add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
    add_global_connection -net $ground_net -pin_pattern {^VSS!$}
    global_connect
}

# Every supply pin on the net of its type, or the netlist is refused
proc check_supplies_joined {} {
    global power_net ground_net
    set open {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr count
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        fail "[llength $open] supply pins open, first [lindex $open 0]"
    }
    return $count
}

proc write_netlist {} {
    write_verilog -include_pwr_gnd $::output.new
    file rename -force $::output.new $::output
}

# ============================================================================
# Flat netlist
# ============================================================================

# The routed netlists are linked flat, which names every partition cell and
# net under its instance (u_part0/...). The flat design has no supply ports
# until they are made here.
if {$mode eq "flat"} {
    foreach file [list $::env(NETLIST_PART) $::env(NETLIST_TOP)] {
        if {![file readable $file]} { fail "no netlist $file" }
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef [kit_view $platform_dir/lef/$master.lef $kit_dir/sg13g2_sram/lef/$master.lef]
    }
    read_verilog $::env(NETLIST_PART)
    read_verilog $::env(NETLIST_TOP)
    if {[catch {link_design fdic} message]} { fail "fdic does not link: $message" }

    set block [ord::get_db_block]
    foreach {name type} [list $power_net POWER $ground_net GROUND] {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType $type
        set port [odb::dbBTerm_create $net $name]
        $port setIoType INOUT
        $port setSigType $type
    }
    connect_supplies
    set pins [check_supplies_joined]

    set partitions 0
    foreach inst [$block getInsts] {
        if {[regexp {^u_part[0-3]/} [$inst getName]]} { incr partitions }
    }
    set cells [llength [$block getInsts]]
    puts "Netlist flat: $cells cells, $partitions of them in u_part0 to u_part3, $pins supply pins joined"
    write_netlist
    exit 0
}

# ============================================================================
# Hierarchical netlist
# ============================================================================

# Each level is written from its routed database, whose grid joined the
# supply pins, so the partition instances keep their VDD and VSS pins.
if {$mode in {part top}} {
    set database $::env(NETLIST_DATABASE)
    if {![file readable $database]} { fail "no database $database" }
    read_db $database
    set pins [check_supplies_joined]
    set block [ord::get_db_block]
    puts "Netlist $mode: [$block getName], [llength [$block getInsts]] cells, $pins supply pins joined"
    write_netlist
    exit 0
}

fail "unknown mode"
