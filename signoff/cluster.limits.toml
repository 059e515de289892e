kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 1.25

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 50.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.038]

[[timing.port]]
name = ["fab_rx_*", "fab_tx_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 5.0

[[timing.port]]
name = ["halo_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
load_ff = 5.0

[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_updates_per_cycle"
min = 6.0

[[goal]]
figure = "die_area_um2"
max = 110000
