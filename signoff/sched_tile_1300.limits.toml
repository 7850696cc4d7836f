# sched_tile_1300: limits of the specification for the 1.3 GHz speed grade of the hardened tile
kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline handed to the chip top at RTL freeze: 96.768 x 99.090 um
[[goal]]
figure = "die_area_um2"
max = 9589.0

[[goal]]
figure = "bench_tile_mpps_min"
min = 650.0
