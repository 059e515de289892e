include = ["signoff/cluster.limits.toml", "signoff/cluster_bumps.toml"]
design = "designs/cluster.json"

# the routed databases after each level's ECO stage (-D variant=base for the cluster's before it)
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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"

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
