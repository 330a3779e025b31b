# ----------------------------------------------------------------------------
# fdic_align.toml
# Top planning case: misaligned accesses end with an error
# ----------------------------------------------------------------------------

name  = "ERR_CTRL.align_check"
level = "fdic"

# ============================================================================
# Nets of the routed top
# ============================================================================

[nets]
paddr0        = { port = "apb_paddr[0]" }
paddr1        = { port = "apb_paddr[1]" }
hold_enable   = { cell = "u_apb_bridge.u_hold_gate.u_cell", pin = "GATE" }
wdata8        = { register = "u_apb_bridge.acc_wdata[8]", pin = "Q" }
write_n       = { function = "~(u_apb_bridge.acc_valid & u_apb_bridge.acc_write)" }
word12        = { word = 12, address = "u_apb_bridge.acc_addr", bits = 10 }
core_reset    = { reset_of = "u_regs.enable" }
read8         = { register = "u_apb_bridge.core_rdata[8]", pin = "D" }
unmapped      = { register = "u_apb_bridge.core_err", pin = "D" }
result_enable = { cell = "u_apb_bridge.u_result_gate.u_cell", pin = "GATE" }
hold_write    = { register = "u_apb_bridge.acc_write", pin = "D" }

# ============================================================================
# Alignment of the access
# ============================================================================

# hold_aligned is held from the access's capture to its answer, as
# hold_write is, so the clk side reads it as it reads hold_write.

[[cell]]
name = "apb_paddr[1:0] NOR"
kind = "nor2"
pins = { A = "paddr0", B = "paddr1" }

[[cell]]
name = "u_apb_bridge.hold_aligned"
kind = "flop"
clock = "pclk"
gate = "hold_enable"
pins = { D = "hold_aligned load/X" }

[[cell]]
name = "hold_aligned load"
kind = "mux2"
group_with = "u_apb_bridge.hold_aligned"
pins = { A0 = "u_apb_bridge.hold_aligned/Q", A1 = "apb_paddr[1:0] NOR/Y", S = "hold_enable" }

# ============================================================================
# ERR_CTRL at word 12
# ============================================================================

[[cell]]
name = "word 12 select"
kind = "decode"
word = "word12"
inverter = "word 12 select, inverter"

[[cell]]
name = "word 12 select, inverter"
kind = "inv"
group_with = "word 12 select"

[[cell]]
name = "word 12 select, buffer"
kind = "buf"
group_with = "word 12 select"
pins = { A = "word 12 select/sel" }

[[cell]]
name = "ERR_CTRL write strobe"
kind = "nor2"
pins = { A = "word 12 select/sel_n", B = "write_n" }

[[cell]]
name = "ERR_CTRL write strobe, buffer"
kind = "buf"
group_with = "ERR_CTRL write strobe"
pins = { A = "ERR_CTRL write strobe/Y" }

[[cell]]
name = "u_regs.align_check"
kind = "flop"
clock = "clk"
reset = "core_reset"
pins = { D = "align_check load/X" }

[[cell]]
name = "align_check load"
kind = "mux2"
group_with = "u_regs.align_check"
pins = { A0 = "u_regs.align_check/Q", A1 = "wdata8", S = "ERR_CTRL write strobe, buffer/X" }

# ============================================================================
# Read data, error and write
# ============================================================================

[[cell]]
name = "core_rdata[8] read term"
kind = "aoi21"
pins = { A1 = "word 12 select, buffer/X", A2 = "u_regs.align_check/Q", B1 = "read8" }

[[cell]]
name = "core_rdata[8] read term, inverter"
kind = "inv"
group_with = "core_rdata[8] read term"
pins = { A = "core_rdata[8] read term/Y" }

[[cell]]
name = "core_err unmapped outside word 12"
kind = "nand2"
pins = { A = "unmapped", B = "word 12 select/sel_n" }

[[cell]]
name = "core_err misaligned and checked"
kind = "nand2"
pins = { A = "u_regs.align_check/Q", B = "u_apb_bridge.hold_aligned/Q_N" }

[[cell]]
name = "core_err OR"
kind = "nand2"
pins = { A = "core_err unmapped outside word 12/Y", B = "core_err misaligned and checked/Y" }

# core_err's D net runs on Metal5 and may not lose its pin, so the error
# is held in a spare flop beside it, loaded as core_err is, and the pclk
# side's answer_err reads that one.
[[cell]]
name = "u_apb_bridge.core_err, in a spare"
kind = "flop"
clock = "clk"
gate = "result_enable"
pins = { D = "core_err load/X" }

[[cell]]
name = "core_err load"
kind = "mux2"
group_with = "u_apb_bridge.core_err, in a spare"
pins = { A0 = "u_apb_bridge.core_err, in a spare/Q", A1 = "core_err OR/Y", S = "result_enable" }

[[cell]]
name = "acc_write misaligned and checked"
kind = "nand2"
pins = { A = "u_regs.align_check/Q", B = "u_apb_bridge.hold_aligned/Q_N" }

[[cell]]
name = "acc_write suppression"
kind = "nand2"
pins = { A = "hold_write", B = "acc_write misaligned and checked/Y" }

[[cell]]
name = "acc_write suppression, inverter"
kind = "inv"
group_with = "acc_write suppression"
pins = { A = "acc_write suppression/Y" }

# ============================================================================
# Pins that the change moves
# ============================================================================

[[move]]
register = "u_apb_bridge.core_rdata[8]"
pin = "D"
net = "core_rdata[8] read term, inverter/Y"

[[move]]
register = "u_apb_bridge.answer_err"
pin = "D"
net = "u_apb_bridge.core_err, in a spare/Q"

[[move]]
register = "u_apb_bridge.acc_write"
pin = "D"
net = "acc_write suppression, inverter/Y"

# ============================================================================
# Function of the changed netlist
# ============================================================================

[[expect]]
new = "u_apb_bridge.hold_aligned"
pin = "D"
function = "(hold_enable & ~(paddr0 | paddr1)) | (~hold_enable & aligned)"
names = { aligned = "u_apb_bridge.hold_aligned/Q" }

[[expect]]
new = "u_regs.align_check"
pin = "D"
function = "(~write_n & word12 & wdata8) | (~(~write_n & word12) & check)"
names = { check = "u_regs.align_check/Q" }

[[expect]]
register = "u_apb_bridge.core_rdata[8]"
pin = "D"
function = "read8 | (word12 & check)"
names = { check = "u_regs.align_check/Q" }

[[expect]]
new = "u_apb_bridge.core_err, in a spare"
pin = "D"
function = "(result_enable & ((unmapped & ~word12) | (check & ~aligned))) | (~result_enable & error)"
names = { check = "u_regs.align_check/Q", aligned = "u_apb_bridge.hold_aligned/Q", error = "u_apb_bridge.core_err, in a spare/Q" }

[[expect]]
register = "u_apb_bridge.answer_err"
pin = "D"
function = "error"
names = { error = "u_apb_bridge.core_err, in a spare/Q" }

[[expect]]
register = "u_apb_bridge.acc_write"
pin = "D"
function = "hold_write & ~(check & ~aligned)"
names = { check = "u_regs.align_check/Q", aligned = "u_apb_bridge.hold_aligned/Q" }
