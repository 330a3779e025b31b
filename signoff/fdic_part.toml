# ----------------------------------------------------------------------------
# fdic_part.toml
# Sign-off of the antenna partition at 115.2 MHz
# ----------------------------------------------------------------------------
include = ["signoff/fdic_part.limits.toml", "signoff/common/fdic_part.toml"]
design = "designs/fdic_part.json"

# The speed grade's core period, which every constraint file takes from
# CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/fdic_part_func.sdc"]
vars = { CORE_PERIOD = "8.68" }

[[mode]]
name = "shift"
sdc = ["constraints/fdic_part_shift.sdc"]
vars = { CORE_PERIOD = "8.68" }
