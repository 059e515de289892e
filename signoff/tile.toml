include = "signoff/tile.limits.toml"
design = "designs/tile.json"

# the routed database after the ECO stage (-D variant=base for the one before it)
[vars]
variant = "eco"

[files]
synth = "build/tile/results/asap7/tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/tile/$variant/6_final.odb"
gds = "build/tile/results/asap7/tile/$variant/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tile/drivers.sdc", "constraints/tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile/drivers.sdc", "constraints/tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tile/drivers.sdc", "constraints/tile/capture.sdc"]

# port budgets
# Outputs not named below are scan_out alone, which leaves a lockup latch that opens on the
# falling edge: 40% of the shift period, and 20% of the 1.25 ns period in capture.
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# scan_in has the 60% of the shift period that the lockup latch at scan_out leaves
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 60]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = "out_*"
output_pct = [0, 50]

[[timing.port]]
name = "halo_*_tx_*"
output_pct = [0, 50]

[[timing.port]]
name = "stat_*"
output_pct = [0, 50]

# scan
[[allow]]
what = "latch"
names = ["scan_in_lockup_*", "scan_out_lockup_*"]
reason = "a DLLx1 lockup latch at each end of every scan chain, open while clk is low, so that chains can cross between tiles whose trees differ"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added to the database after floorplan and global placement"
