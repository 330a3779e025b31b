# Top level, 122.88 MHz speed grade (32 times the chip rate)
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.138

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Port delays stay those of the 115.2 MHz grade in ns: the neighbours' launch
# and wire delays do not shrink with the period.
[[timing.port]]
name = "ant*"
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "usr_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver = "sg13g2_buf_4"
load_ff = 20

# The bench drives the 15-cycle sample spacing, so 1,920 cycles holds the
# design to 8.19 Msps; 7.68 Msps needs 2,048 cycles at this clock.
[[goal]]
figure = "bench_block_cycles"
max = 1920

[[goal]]
figure = "bench_max_block_latency"
max = 2500

# Same outline as the 115.2 MHz grade: 3,100 x 2,480 um (1.25:1)
[[goal]]
figure = "die_area_um2"
max = 7688000
