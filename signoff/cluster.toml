include = ["signoff/cluster.limits.toml", "signoff/cluster_bumps.toml"]
design = "designs/cluster.json"

# the routed databases after each level's last ECO stage (-D variant=base, eco to eco4 for the
# cluster's earlier ones)
[vars]
tile = "build/tile/results/asap7/tile/eco"
variant = "eco"

[[macro]]
name = "katla_tile"
lef = "$tile/katla_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/katla_tile_slow.lib", typical = "$tile/katla_tile_typical.lib", fast = "$tile/katla_tile_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, "g_tile[0].u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement: the RTL ties scan_out low and feeds tile 0 from scan_in, which the stitch moves behind top segment A"

[files]
synth = "build/cluster/results/asap7/cluster/base/1_2_yosys.v"
odb = "build/cluster/results/asap7/cluster/$variant/6_final.odb"
gds = "build/cluster/results/asap7/cluster/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cluster/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cluster/bist.sdc"]

# clock domain crossings, as the specification's table of where clk and tck meet
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_tap.test_mode", "u_tap.mbist_start"]
reason = "MBIST done (clk to tck), test mode and the MBIST start level (tck to clk) are levels, each from a register and through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail", "u_mbist.fail_address"]
to = ["u_tap.status_q"]
reason = "the MBIST results are held from before done rises and are copied into the status register when the synchronized done rises; the copy is kept only if the synchronized done is still high two tck edges later, so a copy of results that rst_n or a new BIST cleared is dropped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first", "u_reset_sync.second"]
reason = "rst_n asserts asynchronously and is released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["reset_stage1_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizer is bypassed and the tester drives rst_n as a data input of the reset pipeline, between scan loads"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP, the test-mode register and its synchronizer together; at its release every register it clears already has its reset value at its input, and the TAP stays in Test-Logic-Reset with tap_tms high"
