include = "signoff/tfu_tile.limits.toml"
design = "designs/tfu_tile.json"
