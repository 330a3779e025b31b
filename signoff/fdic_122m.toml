# ----------------------------------------------------------------------------
# fdic_122m.toml
# Sign-off of the top level at 122.88 MHz
# ----------------------------------------------------------------------------
include = ["signoff/fdic_122m.limits.toml", "signoff/common/fdic.toml"]
design = "designs/fdic_122m.json"

# The speed grade's core period, which every constraint file takes from
# CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/fdic_func.sdc"]
vars = { CORE_PERIOD = "8.138" }

[[mode]]
name = "shift"
sdc = ["constraints/fdic_shift.sdc"]
vars = { CORE_PERIOD = "8.138" }

# The partition's verdict of the same grade
[[macro]]
name = "fdic_part"
lef = "build/pnr/fdic_part/views/fdic_part.lef"
gds = "build/pnr/fdic_part/fdic_part.gds"
lib = { slow = "build/pnr/fdic_part/views/fdic_part_slow.lib", typical = "build/pnr/fdic_part/views/fdic_part_typ.lib", fast = "build/pnr/fdic_part/views/fdic_part_fast.lib" }
report = "build/signoff/fdic_part_122m/report.json"
