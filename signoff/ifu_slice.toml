include = "signoff/ifu_slice.limits.toml"
design = "designs/ifu_slice.json"
