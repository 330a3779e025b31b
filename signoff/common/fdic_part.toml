# ----------------------------------------------------------------------------
# fdic_part.toml
# Sign-off settings of the antenna partition shared by both speed grades
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/fdic_part/synth.v"
def = "build/pnr/fdic_part/7_route.def"
gds = "build/pnr/fdic_part/fdic_part.gds"

# Static drop at the slow corner, so that it reads against 1.08 V. The
# top's TopMetal2 straps of each supply cross its TopMetal1 pins every 100 um,
# so the pins stand for the feed points.
[power]
corner = "slow_1p08V_125C"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Both sides of the partition boundary are registered, so each port gets
# half the period.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["dn_addr[9]"]
reason = "the top maps coefficient addresses 512 to 767 to weight words, so the partition decodes only dn_addr[8:0]"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset from the top's pipeline and has no synchronizer for test mode to bypass"
