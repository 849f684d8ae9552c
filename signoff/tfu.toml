include = "signoff/tfu.limits.toml"
design = "design.json"
