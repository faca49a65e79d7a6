include = "signoff/ifu_top.limits.toml"
design = "designs/ifu_top.json"
