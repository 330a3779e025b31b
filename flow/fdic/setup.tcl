# ----------------------------------------------------------------------------
# setup.tcl
# Canceller top settings
# ----------------------------------------------------------------------------

set design_name fdic
source [file dirname [info script]]/../common.tcl

# ============================================================================
# Floorplan
# ============================================================================

set die_area  {0 0 3100 2480}

# The core's corner lands on the site grid just outside the partitions at x 10
set core_area {9.6 7.56 3090.4 2472.44}

# Partitions: instance, origin of the outline, orientation
set partitions {
    {u_part0   10  696 R0}
    {u_part1   10 1603 R0}
    {u_part2 1570  696 MY}
    {u_part3 1570 1603 MY}
}
set central_channel {1530 1570}
set row_channel     {1563 1603}

# The column channel's exclusive region, kept for the H-tree's buffers
set clock_channel_name clock_channel

# SRAM row along the south edge, west to east: spectrum banks beside the user
# and coefficient pins, IFFT memories beside the output pins
set sram_row {
    {RM_IHPSG13_1P_512x64_c2_bm_bist 0}
    {RM_IHPSG13_1P_512x64_c2_bm_bist 1}
    {RM_IHPSG13_2P_256x32_c2_bm_bist 0}
    {RM_IHPSG13_2P_256x32_c2_bm_bist 1}
}

# The partitions' upright pins lie on this track offset in both orientations
set block_pin_track_x 0.08

# Pins: pin k at x 52.80 + 8.16 k, on TopMetal1 tracks that run straight
# north over the SRAM row
set pin_layer       TopMetal1
set pin_first_x     52.80
set pin_pitch       8.16
set pin_length      4.0
set top_track_x     3.84
set top_track_pitch 4.08

# ============================================================================
# Routing
# ============================================================================

set signal_layers    Metal2-TopMetal1
set supply_pin_layer TopMetal2

# ============================================================================
# Power grid
# ============================================================================

# TopMetal1 straps sit midway between two pins, on the tracks that the pins
# leave free, and are kept narrow enough for a pin wire on each side. Each
# pair is one pin pitch wide, so that one pair runs up the central channel
# (x 1542.00 and 1550.16) and joins the north half of the grid to the south.
set strap_width    2.4
set strap_pitch    81.6
set strap_spacing  [expr {8.16 - 2.4}]
set strap_offset   73.2

# TopMetal2 straps wider than 5 um keep 5 um or more from each other
set upper_width    10.0
set upper_pitch    100.0
set upper_spacing  40.0
set upper_offset   20.0

# ============================================================================
# Scan
# ============================================================================

# Chain 2N+C runs through partition N's chain C and then through a segment of
# the top's own registers on clk; chain 8 holds the pclk registers.
set scan_chains {}
foreach partition {0 1 2 3} {
    foreach chain {0 1} {
        set index [expr {2 * $partition + $chain}]
        lappend scan_chains [list "scan_in\[$index\]" "scan_out\[$index\]" clk u_part$partition $chain]
    }
}
lappend scan_chains {scan_in[8] scan_out[8] pclk}

# ============================================================================
# Clock tree
# ============================================================================

# H-tree buffers stand at most this far apart on a leg
set htree_buffer         sg13g2_buf_8
set htree_buffer_spacing 460.0
set htree_layers         Metal5-TopMetal1

# The top branch is delayed at its root in steps of this cell
set branch_delay_cell    sg13g2_buf_8

# Tap arrivals and the top branch against the partitions, at both corners
set tap_spread_limit     0.1
set branch_balance_limit 0.1

# Before routing the top branch may read this much late on the estimate
set branch_estimate_limit 0.15

# Insertion and skew over all five instances, with 5 % OCV on the branches
# that a partition register and a top register do not share
set insertion_limit      5.1
set unshared_limit       3.0
set flat_skew_limit      0.7
set ocv_derate           0.05

# ============================================================================
# Repair
# ============================================================================

# Hold into the SRAMs reads up to 0.04 ns less at sign-off's fast corner than
# on the flow's extraction, so their clock pins get 0.05 ns more hold
# uncertainty before hold is repaired. Reading the constraints again does not
# take it off: it lasts to the end of the stage, whose own reports include
# it, and the next stage starts from the constraints alone.
set sram_clock_pins {u_spec_buffer.u_bank*.u_macro/A_CLK u_ifft.g_mem*.u_mem.u_macro/?_CLK}
set sram_hold_uncertainty 0.10

proc pad_sram_hold {} {
    global sram_clock_pins sram_hold_uncertainty
    set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins $sram_clock_pins]
}

# The chip times the block's inputs against the mean clock arrival of every
# register of the die, which at the fast corner lies before the top's own.
# The hand-off model of the first 8.138 ns layout read -0.005 ns of hold at
# ant0_data[3], where the top's own view read +0.065 ns. The clk inputs are
# therefore repaired for hold as if they changed 0.1 ns before the mean
# arrival. Reading the constraints again takes it off.
set early_input_ports {ant* usr_data* usr_user* usr_pair* usr_valid coef_data* coef_addr* coef_ant* coef_valid out_ready}
set input_hold_lead   0.1

proc pad_input_hold {} {
    global early_input_ports input_hold_lead
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_lead}] [get_ports $early_input_ports]
}

# The bound on the partition inputs misses by up to 1.6 ns at the reset
# releases ahead of each repair, and closes only at its end. The repair sizes
# every cell by the worst path, so under the bound it left the top's own
# paths unrepaired and sized some 450 of their cells down. Setup is therefore
# repaired first with the bound taken off, and then with it, by sizing up and
# buffering alone. The second round also keeps the logic as it stands, since
# its rebuilt cones reach into nearby logic and took 0.5 ns from the IFFT
# butterfly's paths at one placer seed.
set partition_input_pins {u_part*/ant_* u_part*/dn_* u_part*/frame u_part*/mac_start u_part*/rst_n}

proc repair_setup {estimate} {
    global setup_margin partition_input_pins
    unset_path_exceptions -from [get_clocks clk] -to [get_pins $partition_input_pins]
    estimate_parasitics $estimate
    repair_timing -setup -setup_margin $setup_margin
    read_checked_sdc $::env(SDC_FILE)
    estimate_parasitics $estimate
    repair_timing -setup -setup_margin $setup_margin -skip_size_down -skip_buffer_removal -skip_pin_swap
}

# ============================================================================
# Checks
# ============================================================================

# Once port delays refer to a register, an input port that drives nothing
# counts as an unconstrained endpoint. Such ports are excused by name, and
# every other endpoint must be constrained.
proc check_constrained_but_open_inputs {} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set open   {}
    set faults {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT"
                && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
            lappend open $name
        } else {
            lappend faults $name
        }
    }
    if {[llength $open] > 0} {
        puts "Open input ports: [llength $open], first [lindex $open 0]"
    }
    if {[llength $faults] > 0 || ([llength $open] == 0 && ![check_setup -unconstrained_endpoints])} {
        flow_fail "[llength $faults] unconstrained endpoints beside open inputs, first [lindex $faults 0]"
    }
}
