# ----------------------------------------------------------------------------
# handoff_model.tcl
# Timer settings of the session that writes the top's timing model
# ----------------------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together by default. Its model writer then marks each output behind such
# a gate (behind_joint_inputs) and widens that output's clock-to-output arcs
# to cover the inputs switching at once. At the top, the 34 APB outputs lie
# behind such gates: in the bridge's answer logic the access register and
# the core-up flag reach the error gate directly and again through two AND
# gates. In H03 the widened arcs made the earliest apb_pslverr 0.264 ns
# early at the slow corner, against the 0.25 ns that the check against flat
# timing allows, and the latest APB outputs up to 0.04 ns late.
#
# Flat timing of the same netlist and parasitics reads the same figures at
# every port and corner with either setting, so the model is written with
# the inputs timed one by one, and its arcs then equal flat timing. The
# check against flat timing keeps the timer's default.
set_joint_inputs 0
