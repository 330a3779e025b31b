# ----------------------------------------------------------------------------
# fdic.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/fdic.limits.toml"
design = "design.json"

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
