# Antenna partition, 122.88 MHz speed grade (32 times the chip rate)
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Same partition outline as the 115.2 MHz grade: 1,520 x 867 um
[[goal]]
figure = "die_area_um2"
max = 1317840
