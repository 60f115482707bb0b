include = ["signoff/d2d_adapter.limits.toml", "signoff/bumps.toml", "signoff/d2d_adapter_common.toml",
           "signoff/d2d_adapter_grade_1200.toml", "signoff/d2d_adapter_release_common.toml"]
design = "designs/d2d_adapter_1200.json"
