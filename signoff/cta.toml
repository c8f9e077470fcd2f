include = "signoff/cta.limits.toml"
design = "designs/cta.json"
