# The 1,250 MHz grade: revision B's sources hardened again with clk_smp at 800 ps. Its design
# description is revision B's with the grade's period, and its mode constraints are release 1.1's
# with that period, both written by make into the grade's build folder.
include = ["signoff/sorrento_str_1250.limits.toml", "signoff/power_sources.toml", "signoff/sorrento_str_common.toml"]
design = "build/g1250/design.json"

[vars]
layout = "build/g1250/final"

[files]
synth = "build/g1250/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/g1250/constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["build/g1250/constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["build/g1250/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/g1250/constraints/capture.sdc"]

# GRADE TARGETS
# Hold at FF at least 5 ps, as in revision B, and clk_smp insertion at most 350 ps and skew
# within 80 ps. The own clock check holds the last two at every flop and SRAM in func and bist.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "clock_latency_ns"
max = 0.35

[[goal]]
figure = "clock_skew_ns"
max = 0.08
