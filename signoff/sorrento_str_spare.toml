# The base of release 1.4: release 1.1's function with its IDCODE version and manufacturer
# fields and the APB ID low byte in metal straps, and spare cell groups over the core, as an ECO
# on release 1.1's finished database. The design is the copy of the sources with the strap
# patch, made by 'make spare-synth'.
include = ["signoff/sorrento_str_spare.limits.toml", "signoff/power_sources.toml", "signoff/sorrento_str_common.toml", "signoff/sorrento_str_modes.toml"]
design = "build/spare/design.json"

[vars]
layout = "build/spare/final"

[files]
synth = "build/spare/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# FROZEN
# Every released cell stays in place; the straps, their cones, the spares and the hold cells are
# new.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "hold_slack_ns"
min = 0.005
