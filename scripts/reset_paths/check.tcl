# ----------------------------------------------------------------------------
# check.tcl
# Asynchronous reset paths to the APB port and the core
# ----------------------------------------------------------------------------

# The APB outputs must change only at pclk edges, apart from the APB reset
# that holds them low, and the APB reset must reach no register of clk. Both
# are read as timing paths through the flops' clear arcs, in the functional
# mode, on the synthesized netlists of both levels.

proc fail {text} {
    puts "CHECK FAIL reset_paths: $text"
    exit 1
}

# ============================================================================
# Design
# ============================================================================

foreach library $::env(RESET_PATHS_LIBS) {
    if {[catch {read_liberty $library} message]} { fail "cannot read $library: $message" }
}
foreach netlist $::env(RESET_PATHS_NETLISTS) {
    if {![file exists $netlist]} { fail "no netlist $netlist" }
    read_verilog $netlist
}
if {[catch {link_design fdic} message]} { fail "cannot link fdic: $message" }

# Clocks, the core clock at the speed grade's period
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : ""}]
if {![string is double -strict $core_period] || $core_period <= 0} {
    fail "no core period in CORE_PERIOD ('$core_period')"
}

set sta_preset_clear_arcs_enabled 1
create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Paths
# ============================================================================

set apb_outputs [get_ports {apb_pready apb_pslverr apb_prdata[*]}]
set clk_pins    [concat [all_registers -clock clk -data_pins] [all_registers -clock clk -async_pins]]
set pclk_pins   [all_registers -clock pclk -data_pins]

if {[llength $apb_outputs] != 34} { fail "[llength $apb_outputs] APB outputs found, 34 expected" }
if {[llength $clk_pins] == 0 || [llength $pclk_pins] == 0} { fail "no register pins of clk or pclk found" }

# $(count_paths FROM TO): number of endpoints in TO that a path from FROM reaches
proc count_paths {from to} {
    set paths [find_timing_paths -from $from -to $to -unconstrained -path_delay max \
                   -group_path_count 100000 -endpoint_path_count 1]
    set ends {}
    foreach path $paths {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    return [list [llength [lsort -unique $ends]] [lrange [lsort -unique $ends] 0 2]]
}

lassign [count_paths [get_ports rst_n] $apb_outputs] rst_outputs rst_first
lassign [count_paths [get_ports presetn] $clk_pins] preset_clk preset_first
lassign [count_paths [get_ports presetn] $pclk_pins] preset_pclk preset_pclk_first

puts "rst_n to APB outputs: $rst_outputs endpoints $rst_first"
puts "presetn to clk register pins: $preset_clk endpoints $preset_first"
puts "presetn to pclk register data pins: $preset_pclk endpoints $preset_pclk_first"

# The APB reset must reach the pclk side's synchronizer, or the paths above
# were not traced at all.
if {$preset_pclk == 0} { fail "no path from presetn to a pclk register, so the clear arcs were not traced" }
if {$rst_outputs > 0} { fail "rst_n reaches $rst_outputs APB outputs, first $rst_first" }
if {$preset_clk > 0} { fail "presetn reaches $preset_clk clk register pins, first $preset_first" }
puts "CHECK PASS reset_paths: clk at $core_period ns, no path from rst_n to the 34 APB outputs, none from presetn to [llength $clk_pins] clk register pins, $preset_pclk from presetn to pclk data pins"
exit 0
