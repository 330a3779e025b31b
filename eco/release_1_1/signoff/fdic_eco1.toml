# ----------------------------------------------------------------------------
# fdic_eco1.toml
# Sign-off configuration of the antenna-disable ECO top
# ----------------------------------------------------------------------------
include = "signoff/fdic.limits.toml"
# The patched copy of the sources, which make writes under the build folder
design = "build/eco/tree/eco_design.json"

# The netlist that the ECO is proved against is the patched RTL synthesized
# again. The layout is the routed release 1.0 top with the ECO applied.
[files]
synth = "build/eco/synth/fdic/synth.v"
def = "build/eco/pnr/fdic/eco.def"
gds = "build/eco/pnr/fdic/fdic.gds"

# The ECO starts from the routed release 1.0 top. Pins, their order, the
# outline and every placed cell stay. The netlist and the clock tree are
# expected to differ: the ECO adds twelve scan flops and their logic, and
# each new flop is a new sink on the clock leaf or gate of its neighbours.
[frozen]
start = "build/pnr/fdic/7_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The ECO's own targets, counted from the change before its layout run (run
# record E01). It adds 37 cells: 12 scan flops, 4 port buffers, 2 ties, 5
# decode gates, 4 multiplexers, 4 read gates, 4 mask gates and 2 gates of the
# sum's step. Hold repair may add one delay cell at each of the 15 new chain
# links and 4 new port inputs. No start cell is removed, resized or moved. The
# netlist change touches 90 nets, new ones included, and 31 more nets cross
# the new cells' sites on Metal1 or Metal2 and are routed again around them.
[[goal]]
figure = "cells_added"
max = 56

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 121

[[mode]]
name = "func"
sdc = ["constraints/fdic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdic_shift.sdc"]

# Static drop at the slow corner, so that it reads against 1.08 V. The chip's
# straps reach the block at the east and west ends of its TopMetal2 straps,
# so the grid is fed there rather than over the whole length of every strap.
# The ends lie 1 um inside the die at the straps' centre lines (VDD from
# y = 77.56 um, VSS from 27.56 um, each every 100 um).
[power]
corner = "slow_1p08V_125C"
sources.VDD = [
    ["TopMetal2", 1.0, 77.56], ["TopMetal2", 3099.0, 77.56], ["TopMetal2", 1.0, 177.56], ["TopMetal2", 3099.0, 177.56],
    ["TopMetal2", 1.0, 277.56], ["TopMetal2", 3099.0, 277.56], ["TopMetal2", 1.0, 377.56], ["TopMetal2", 3099.0, 377.56],
    ["TopMetal2", 1.0, 477.56], ["TopMetal2", 3099.0, 477.56], ["TopMetal2", 1.0, 577.56], ["TopMetal2", 3099.0, 577.56],
    ["TopMetal2", 1.0, 677.56], ["TopMetal2", 3099.0, 677.56], ["TopMetal2", 1.0, 777.56], ["TopMetal2", 3099.0, 777.56],
    ["TopMetal2", 1.0, 877.56], ["TopMetal2", 3099.0, 877.56], ["TopMetal2", 1.0, 977.56], ["TopMetal2", 3099.0, 977.56],
    ["TopMetal2", 1.0, 1077.56], ["TopMetal2", 3099.0, 1077.56], ["TopMetal2", 1.0, 1177.56], ["TopMetal2", 3099.0, 1177.56],
    ["TopMetal2", 1.0, 1277.56], ["TopMetal2", 3099.0, 1277.56], ["TopMetal2", 1.0, 1377.56], ["TopMetal2", 3099.0, 1377.56],
    ["TopMetal2", 1.0, 1477.56], ["TopMetal2", 3099.0, 1477.56], ["TopMetal2", 1.0, 1577.56], ["TopMetal2", 3099.0, 1577.56],
    ["TopMetal2", 1.0, 1677.56], ["TopMetal2", 3099.0, 1677.56], ["TopMetal2", 1.0, 1777.56], ["TopMetal2", 3099.0, 1777.56],
    ["TopMetal2", 1.0, 1877.56], ["TopMetal2", 3099.0, 1877.56], ["TopMetal2", 1.0, 1977.56], ["TopMetal2", 3099.0, 1977.56],
    ["TopMetal2", 1.0, 2077.56], ["TopMetal2", 3099.0, 2077.56], ["TopMetal2", 1.0, 2177.56], ["TopMetal2", 3099.0, 2177.56],
    ["TopMetal2", 1.0, 2277.56], ["TopMetal2", 3099.0, 2277.56], ["TopMetal2", 1.0, 2377.56], ["TopMetal2", 3099.0, 2377.56],
]
sources.VSS = [
    ["TopMetal2", 1.0, 27.56], ["TopMetal2", 3099.0, 27.56], ["TopMetal2", 1.0, 127.56], ["TopMetal2", 3099.0, 127.56],
    ["TopMetal2", 1.0, 227.56], ["TopMetal2", 3099.0, 227.56], ["TopMetal2", 1.0, 327.56], ["TopMetal2", 3099.0, 327.56],
    ["TopMetal2", 1.0, 427.56], ["TopMetal2", 3099.0, 427.56], ["TopMetal2", 1.0, 527.56], ["TopMetal2", 3099.0, 527.56],
    ["TopMetal2", 1.0, 627.56], ["TopMetal2", 3099.0, 627.56], ["TopMetal2", 1.0, 727.56], ["TopMetal2", 3099.0, 727.56],
    ["TopMetal2", 1.0, 827.56], ["TopMetal2", 3099.0, 827.56], ["TopMetal2", 1.0, 927.56], ["TopMetal2", 3099.0, 927.56],
    ["TopMetal2", 1.0, 1027.56], ["TopMetal2", 3099.0, 1027.56], ["TopMetal2", 1.0, 1127.56], ["TopMetal2", 3099.0, 1127.56],
    ["TopMetal2", 1.0, 1227.56], ["TopMetal2", 3099.0, 1227.56], ["TopMetal2", 1.0, 1327.56], ["TopMetal2", 3099.0, 1327.56],
    ["TopMetal2", 1.0, 1427.56], ["TopMetal2", 3099.0, 1427.56], ["TopMetal2", 1.0, 1527.56], ["TopMetal2", 3099.0, 1527.56],
    ["TopMetal2", 1.0, 1627.56], ["TopMetal2", 3099.0, 1627.56], ["TopMetal2", 1.0, 1727.56], ["TopMetal2", 3099.0, 1727.56],
    ["TopMetal2", 1.0, 1827.56], ["TopMetal2", 3099.0, 1827.56], ["TopMetal2", 1.0, 1927.56], ["TopMetal2", 3099.0, 1927.56],
    ["TopMetal2", 1.0, 2027.56], ["TopMetal2", 3099.0, 2027.56], ["TopMetal2", 1.0, 2127.56], ["TopMetal2", 3099.0, 2127.56],
    ["TopMetal2", 1.0, 2227.56], ["TopMetal2", 3099.0, 2227.56], ["TopMetal2", 1.0, 2327.56], ["TopMetal2", 3099.0, 2327.56],
    ["TopMetal2", 1.0, 2427.56], ["TopMetal2", 3099.0, 2427.56],
]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "fdic_part"
lef = "build/pnr/fdic_part/views/fdic_part.lef"
gds = "build/pnr/fdic_part/fdic_part.gds"
lib = { slow = "build/pnr/fdic_part/views/fdic_part_slow.lib", typical = "build/pnr/fdic_part/views/fdic_part_typ.lib", fast = "build/pnr/fdic_part/views/fdic_part_fast.lib" }

# Scan ports get half the period of their chain's clock in every mode, and
# every port in shift, where the functional budgets do not apply.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, and the RTL ties scan_out low"

# Each raw reset enters a two-stage synchronizer in every domain that it
# resets. Shift mode holds both resets inactive, so it has no reset crossing.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, released through fdic_reset_sync in clk and in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_toggle"]
reason = "APB request toggle into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack_toggle"]
reason = "register file acknowledge toggle into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata"]
reason = "the access is held from the pclk edge that toggles the request, and clk captures it through a gate that the synchronized toggle opens"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_rdata", "u_apb_bridge.core_err"]
reason = "read data and error are held from before the acknowledge toggle, and pclk loads them only when the synchronized toggle changes"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "register addresses are word aligned, so the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access on apb_psel and answers with apb_pready, so the enable phase adds nothing"

[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "CTRL holds the enable bit and the antenna_off field and a write to a counter clears it whatever the data, so only apb_pwdata[0] and apb_pwdata[7:4] are read"
