include = "signoff/ifu_dispatch.limits.toml"
design = "designs/ifu_dispatch.json"
