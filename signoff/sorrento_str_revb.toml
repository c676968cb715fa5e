# Revision B: a functional ECO on release 1.1's finished database. The IDCODE version field is 2
# and the APB ID register reads 0x53545232; hold at FF is raised to at least 5 ps. The design is
# the copy of the sources with the patches of eco/ applied, made by 'make revb-src'.
include = ["signoff/sorrento_str_revb.limits.toml", "signoff/power_sources.toml", "signoff/sorrento_str_common.toml", "signoff/sorrento_str_modes.toml"]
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
except = ["output126", "output137", "_83344_", "_83215_", "_46738_", "_46724_", "_83343_",
    "_83213_", "_83214_", "_46728_", "_46737_", "_46718_", "_46723_", "_46727_", "_46732_",
    "_46735_", "_46736_", "_46717_", "_46722_", "_46726_", "_47203_", "_46716_", "_46725_",
    "_46715_", "_47162_", "_47134_"]
reason = "the gates that revision B's patch leaves without loads, removed by the ECO stage: the old read-data logic of apb_prdata[0] and [1] with their two output buffers, and the old next-state logic of u_tap.data_shift[28] and [29] (build/revb/reports/removed_cells.txt lists them in the order of removal)"

# REVISION B'S TARGETS
# No cell of release 1.1 moves; the cells added, removed, resized and rerouted are those that the
# patch and the hold fix need, as the ECO stage's logs gave them in signoff-7: 95
# cone cells and 3 delay cells added; 26 gates left without loads removed; 297 threshold swaps;
# 167 nets routed, 53 reworked by the router and 24 removed. Hold at FF at least 5 ps.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 98

[[goal]]
figure = "cells_removed"
max = 26

[[goal]]
figure = "cells_resized"
max = 297

[[goal]]
figure = "nets_rerouted"
max = 244

[[goal]]
figure = "hold_slack_ns"
min = 0.005
