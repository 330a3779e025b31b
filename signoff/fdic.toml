# ----------------------------------------------------------------------------
# fdic.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/fdic.limits.toml"
design = "design.json"

[files]
synth = "build/synth/fdic/synth.v"
def = "build/pnr/fdic/7_route.def"
gds = "build/pnr/fdic/fdic.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdic_shift.sdc"]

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
reason = "CTRL holds only the enable bit and a write to a counter clears it whatever the data, so only apb_pwdata[0] is read"
