kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.25

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.038]

[[goal]]
figure = "bench_tile_latency_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
min = 6700
max = 6850
