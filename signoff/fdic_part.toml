# ----------------------------------------------------------------------------
# fdic_part.toml
# Sign-off configuration of the antenna partition
# ----------------------------------------------------------------------------
include = "signoff/fdic_part.limits.toml"
design = "designs/fdic_part.json"

[[mode]]
name = "func"
sdc = ["constraints/fdic_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdic_part_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
