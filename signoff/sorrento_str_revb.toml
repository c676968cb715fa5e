# Revision B: a functional ECO on release 1.1's finished database. The IDCODE version field is 2
# and the APB ID register reads 0x53545232; hold at FF is raised to at least 5 ps. The design is
# the copy of the sources with the patches of eco/ applied, made by 'make revb-src'.
include = ["signoff/sorrento_str_revb.limits.toml", "signoff/power_sources.toml", "signoff/sorrento_str_common.toml"]
design = "build/revb/design.json"

# The netlists can be pointed at release 1.1's (-D synth=build/flow/synth.v -D layout=build/flow/final),
# on which the bench of revision B must fail.
[vars]
layout = "build/revb/final"
synth = "build/revb/synth.v"

[files]
synth = "$synth"
odb = "$layout.odb"
gds = "$layout.gds"

# FROZEN
# Everything but the patch and the hold cells stays release 1.1's.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
except = []
reason = "none yet"

# REVISION B'S TARGETS
# No cell of release 1.1 moves; the cells added, removed and rerouted are those that the patch
# and the hold fix need (counts derived in the run record); hold at FF at least 5 ps.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "hold_slack_ns"
min = 0.005
