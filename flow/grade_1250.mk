# The 1,250 MHz grade: revision B's sources hardened again with clk_smp at 800 ps. Only the
# settings that differ from release 1.1's stand here, one NAME = value a line, since the floorplan
# check reads this file after flow/config.mk.

# DESIGN
BUILD = build/g1250
DESIGN_JSON = $(BUILD)/design.json
THREADS = 7

# CONSTRAINTS
# clk_smp period and the two sample bus budgets outside the block, in ps. The budgets stay those
# of the 1.1 GHz grade, because the channelizer's launch and the chip's wires do not shrink with
# the period.
CLK_SMP_PERIOD_PS = 800
SAMPLE_INPUT_PS = 410
SYMBOL_OUTPUT_PS = 365
SDC_DIR = $(BUILD)/constraints
SIGNOFF_CONFIG = signoff/sorrento_str_1250.toml
LIMITS = signoff/sorrento_str_1250.limits.toml

# LIBRARIES
# LVT stays first, so that flops and clock buffers keep release 1.1's flavour. Synthesis maps
# without SLVT, and the repairs take it only where a path is short of setup.
VT_FLAVORS = LVT RVT SLVT
# No flop or latch is SLVT, since an SLVT flop's fast clock-to-output shortens the hold paths it
# launches.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHL* DLL* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

# SYNTHESIS
SYNTH_DONT_USE = SDF* *_ASAP7_75t_SL

# CLOCK TREE
# The squarer's sums lost 34 ps from the tree stage's placement estimate to the global route
# (grade-place-1), so the repair after the tree aims 40 ps above the limit.
CTS_SETUP_MARGIN = 40

# ECO
# Hold at FF is aimed at 8 ps, and pins that no threshold swap slows enough get revision B's
# delay cell.
ECO_HOLD_MARGIN = 8
ECO_DELAY_CELLS = 1

# CHECKS
IDCODE = 0x25352001
XCHECK = build/revb/src/tests/xcheck/run.py
CHECK_DIR = $(BUILD)/checks
FLOORPLAN_CONFIG = flow/config.mk flow/grade_1250.mk
BIST_PERIOD_PS = 800
TCK_LINES = 26

# PICTURE
PICTURE = runs/g1250.png
