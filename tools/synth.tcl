# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level with gatesyn
# ----------------------------------------------------------------------------

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set sdc     $::env(SYNTH_SDC)
set sources $::env(SYNTH_SOURCES)

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# The standard cells come first because the first library sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(SYNTH_MACROS) {
    read_lef -library $kit/sg13g2_sram/lef/${macro}.lef
}

# Clock gates come only from the RTL, scan flops come with the chains in
# layout, and the delay cells are left for hold repair.
set_dont_use {
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_ebufn*
    sg13g2_einvn*
    sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ============================================================================
# Registers
# ============================================================================

# Registers keep their names, their polarity and their copies, so that the
# sign-off comparison with the RTL can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

# ============================================================================
# Design
# ============================================================================

set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

# ============================================================================
# Build
# ============================================================================

file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/synth.v

report_cell_usage
report_checks -path_count 5
report_worst_slack -max

# ============================================================================
# Figures
# ============================================================================

# Macros are the memories and the partitions that the top keeps as boxes.
set cells   0
set buffers 0
set ties    0
set macros  0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match sg13g2_* $master]} {
        incr macros
        continue
    }
    incr cells
    if {[string match sg13g2_tie* $master]} {
        incr ties
    } elseif {[string match sg13g2_buf_* $master]} {
        incr buffers
    }
}
set slack [worst_slack -max]
if {$slack > 1e6} {
    set slack none
} else {
    set slack [format %.3f $slack]
}

set figures [open $out/figures.txt w]
puts $figures [format "%-16s %s" level       $top]
puts $figures [format "%-16s %d" cells       $cells]
puts $figures [format "%-16s %d" buffers     $buffers]
puts $figures [format "%-16s %d" ties        $ties]
puts $figures [format "%-16s %d" logic_cells [expr {$cells - $buffers - $ties}]]
puts $figures [format "%-16s %d" macros      $macros]
puts $figures [format "%-16s %s" setup_slack $slack]
close $figures
