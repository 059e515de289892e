include = "signoff/tile.limits.toml"
design = "designs/tile.json"
