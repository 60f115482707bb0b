include = ["signoff/d2d_adapter.limits.toml", "signoff/bumps.toml", "signoff/d2d_adapter_common.toml",
           "signoff/d2d_adapter_grade_1000.toml", "signoff/d2d_adapter_idle_common.toml"]
design = "build/eco/design.json"
