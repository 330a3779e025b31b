# ----------------------------------------------------------------------------
# fdic_part_quiet.toml
# Partition planning case: a quiet window is left out
# ----------------------------------------------------------------------------

name  = "quiet window leaves frame_ok low"
level = "fdic_part"

# ============================================================================
# Nets of the routed partition
# ============================================================================

# The peak register of the start samples window_peak at the frame strobe,
# so its D pins carry the window's peak bits.
[nets]
peak12 = { register = "u_ctrl.fft_in_peak[12]", pin = "D" }
peak13 = { register = "u_ctrl.fft_in_peak[13]", pin = "D" }
peak14 = { register = "u_ctrl.fft_in_peak[14]", pin = "D" }
frame  = { register = "frame_q", pin = "Q" }
load   = { register = "u_ctrl.frame_ok", pin = "D" }

# ============================================================================
# Quiet window
# ============================================================================

[[cell]]
name = "peak[14:13] NOR"
kind = "nor2"
pins = { A = "peak14", B = "peak13" }

[[cell]]
name = "peak[12] inverter"
kind = "inv"
pins = { A = "peak12" }

[[cell]]
name = "peak above 4,095"
kind = "nand2"
pins = { A = "peak[14:13] NOR/Y", B = "peak[12] inverter/Y" }

[[cell]]
name = "quiet window"
kind = "inv"
group_with = "peak above 4,095"
pins = { A = "peak above 4,095/Y" }

[[cell]]
name = "quiet at the strobe, inverted"
kind = "nand2"
pins = { A = "frame", B = "quiet window/Y" }

# frame_ok's D is its hold outside the strobe and window_ok at it, so an
# AND with the inverted term above changes the strobe's value alone.
[[cell]]
name = "frame_ok load AND"
kind = "nand2"
pins = { A = "load", B = "quiet at the strobe, inverted/Y" }

[[cell]]
name = "frame_ok load AND, inverter"
kind = "inv"
group_with = "frame_ok load AND"
pins = { A = "frame_ok load AND/Y" }

# ============================================================================
# Pins that the change moves
# ============================================================================

[[move]]
register = "u_ctrl.frame_ok"
pin = "D"
net = "frame_ok load AND, inverter/Y"

# ============================================================================
# Function of the changed netlist
# ============================================================================

[[expect]]
register = "u_ctrl.frame_ok"
pin = "D"
function = "load & ~(frame & ~(peak12 | peak13 | peak14))"
