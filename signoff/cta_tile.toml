include = "signoff/cta_tile.limits.toml"
design = "designs/cta_tile.json"
