# The product of release 1.4: a metal-only stage on the base (sorrento_str_spare) that sets
# revision B's IDs through four straps, so its function is revision B's. The design is revision
# B's patched copy with the strap patch, made by 'make metal-synth'.
include = ["signoff/sorrento_str_metal.limits.toml", "signoff/power_sources.toml", "signoff/sorrento_str_common.toml", "signoff/sorrento_str_modes.toml"]
design = "build/metal/design.json"

[vars]
layout = "build/metal/final"

[files]
synth = "build/metal/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# FROZEN
# Every cell, fill cell included, stands where the base has it; only metal and via shapes change.
[frozen]
start = "build/spare/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# METAL STAGE TARGETS
# No cell is added, removed, resized or moved. The four strap nets are routed (IDCODE bits 28
# and 29 and APB ID bits 0 and 1), and one held net beside them: the router's pin access patch on
# the moved net of IDCODE bit 29 broke the M2 corner spacing to a via of _00260_, which the held
# special wires do not show to it, so the stage's retry routed _00260_ with the four (metal-2).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5

[[goal]]
figure = "hold_slack_ns"
min = 0.005
