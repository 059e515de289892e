include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]
