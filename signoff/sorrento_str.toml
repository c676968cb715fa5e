include = ["signoff/sorrento_str.limits.toml", "signoff/power_sources.toml", "signoff/sorrento_str_common.toml", "signoff/sorrento_str_modes.toml"]
design = "design.json"

[vars]
layout = "build/flow/final"

[files]
synth = "build/flow/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"
