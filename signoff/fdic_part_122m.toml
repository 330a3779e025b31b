# ----------------------------------------------------------------------------
# fdic_part_122m.toml
# Sign-off of the antenna partition at 122.88 MHz
# ----------------------------------------------------------------------------
include = ["signoff/fdic_part_122m.limits.toml", "signoff/common/fdic_part.toml"]
design = "designs/fdic_part_122m.json"

# The speed grade's core period, which every constraint file takes from
# CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/fdic_part_func.sdc"]
vars = { CORE_PERIOD = "8.138" }

[[mode]]
name = "shift"
sdc = ["constraints/fdic_part_shift.sdc"]
vars = { CORE_PERIOD = "8.138" }
