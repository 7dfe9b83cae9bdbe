include = "signoff/qcache.limits.toml"
design = "design.json"
