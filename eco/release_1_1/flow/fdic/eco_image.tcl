# ----------------------------------------------------------------------------
# eco_image.tcl
# Picture of the ECO's cells on the routed top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [kit_view $platform_dir/lef/$master.lef $kit_dir/sg13g2_sram/lef/$master.lef]
}
read_lef $::env(BLOCK_LEF)
read_def $::env(DEF_FILE)

# The ECO's cells, by the names that the stage gives them, and the area
# around them
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set names {}
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco1_* $name] && ![string match hold_eco1_* $name]
            && ![regexp {^u_apb_bridge\.(hold|acc)_wdata\\\[[4-7]\\\]} $name]
            && ![string match {u_regs.antenna_off*} $name]} {
        continue
    }
    lappend names $name
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
puts "ECO cells in the picture: [llength $names]"
if {[llength $names] == 0} {
    error "no ECO cell in $::env(DEF_FILE)"
}
# Other standard cells and other nets' wires are taken out of this drawing,
# so that the new cells and their wires stand alone beside the SRAMs.
foreach net [$block getNets] {
    set joined 0
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $names [[$iterm getInst] getName]] >= 0} {
            set joined 1
            break
        }
    }
    if {!$joined && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $names [$inst getName]] < 0 && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}

set margin [expr {40.0 * $unit}]
save_image -resolution 0.7 \
    -area [list [expr {($x0 - $margin) / $unit}] [expr {($y0 - $margin) / $unit}] \
                [expr {($x1 + $margin) / $unit}] [expr {($y1 + $margin) / $unit}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
