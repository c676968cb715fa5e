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
except = ["spare_g*_flop", "output126", "output137", "output145", "output147", "output148", "output149", "output150",
    "output151", "_79816_", "_79810_", "_79861_", "_79872_", "_79743_", "_79856_", "_79740_",
    "_79875_", "_79851_", "_79846_", "_79841_", "_79836_", "_79831_", "_79826_", "_79821_",
    "_44880_", "_44866_", "_44855_", "_44845_", "_44837_", "_44828_", "_44821_", "_44809_",
    "_79811_", "_79812_", "_79815_", "_79806_", "_79807_", "_79809_", "_79857_", "_79858_",
    "_79860_", "_79871_", "_79741_", "_79742_", "_79852_", "_79853_", "_79855_", "_79737_",
    "_79739_", "_79847_", "_79848_", "_79850_", "_79842_", "_79843_", "_79845_", "_79837_",
    "_79838_", "_79840_", "_79832_", "_79833_", "_79835_", "_79827_", "_79828_", "_79830_",
    "_79822_", "_79823_", "_79825_", "_79817_", "_79818_", "_79820_", "_44869_", "_44870_",
    "_44879_", "_44858_", "_44859_", "_44865_", "_44849_", "_44850_", "_44854_", "_44844_",
    "_44834_", "_44836_", "_44824_", "_44827_", "_44820_", "_44806_", "_72243_", "_79808_",
    "_79813_", "_72244_", "_79854_", "_72235_", "_79849_", "_72236_", "_79844_", "_72237_",
    "_79839_", "_72238_", "_79834_", "_79829_", "_72240_", "_79824_", "_72241_", "_79819_",
    "_72242_", "_44868_", "_44874_", "_44877_", "_44878_", "_44857_", "_44864_", "_44848_",
    "_44853_", "_44842_", "_44833_", "_44823_", "_44819_", "_44847_", "_44867_", "_45363_",
    "_44851_", "_44856_", "_44832_", "_44841_", "_44839_", "_44817_", "_44799_", "_44822_",
    "_45326_", "_45322_", "_45294_", "_45338_", "_44840_", "_45346_", "_45342_", "_45334_",
    "_45330_"]
reason = "the 63 spare flops are new flops whose clock pin is tied low, so they join no clock tree but count as added to it; and the gates that the strap patch leaves without loads, removed by the base stage: the old read-data logic of apb_prdata[0] to [7] with their output buffers, and the old next-state logic of the IDCODE bits of u_tap.data_shift that the straps now set (build/spare/reports/removed_cells.txt lists them in the order of removal)"

# BASE STAGE TARGETS
# No cell of release 1.1 moves; the cells added, removed, resized and rerouted are those that the
# straps, the spares and the hold fix need, from the stage's logs (spare-3): 262 cone cells, 46
# strap tie cells, 693 spare cells in 63 groups and 36 delay cells added; 136 gates left without
# loads removed; 230 threshold swaps; 532 nets routed, 222 reworked by the router and 128 removed.
# Hold at FF at least 5 ps.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1037

[[goal]]
figure = "cells_removed"
max = 136

[[goal]]
figure = "cells_resized"
max = 230

[[goal]]
figure = "nets_rerouted"
max = 882

[[goal]]
figure = "hold_slack_ns"
min = 0.005
