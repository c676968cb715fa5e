# DESIGN
DESIGN = sorrento_str
DESIGN_JSON = design.json
THREADS = 8

# LIBRARIES
VT_FLAVORS = LVT RVT
MACRO_MASTER = fakeram7_64x21

# SYNTHESIS
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which has SDFH.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHL* DLL*
SYNTH_DONT_USE = SDF*
# The kit's FF Liberty for these RVT cells adds an unconditional arc that the SS cells lack, and
# sessions with both corners drop it, which makes FF hold optimistic. Synthesis swaps them for
# their LVT twins and repair never adds them.
LOST_ARC_CELLS = HAxp5_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R XNOR2xp5_ASAP7_75t_R XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XOR2xp5_ASAP7_75t_R

# FLOORPLAN
# The outline is fixed for chip integration. It was derived as the 2:1 die whose core holds the
# synthesized cells (flops at their scan twins) and the macros at 54%.
DIE_WIDTH = 168.48
DIE_HEIGHT = 84.24
CORE_MARGIN = 2.16
UTILIZATION = 54
ASPECT_RATIO = 2
SITE = asap7sc7p5t
TAP_DISTANCE = 25

# MACRO ARRAY
MACRO_CHANNEL = 10
MACRO_PAIR_GAP = 14
MACRO_BANK_GAP = 2.16
MACRO_HALO = 1.08
# Global placement may fill the pin channels to this percentage, leaving room for hold buffers.
CHANNEL_DENSITY = 60

# PINS
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL = M5
PIN_GROUPS = SAMPLES SYMBOLS CLOCK APB JTAG SCAN CHAINS
PINS_SAMPLES = west 0.05 0.95 s_axis_tdata* s_axis_tvalid
PINS_SYMBOLS = east 0.05 0.95 m_axis_tdata* m_axis_tkeep* m_axis_tvalid
PINS_CLOCK = south 0.47 0.53 clk_smp rst_smp_n
PINS_APB = south 0.03 0.46 pclk presetn apb_*
PINS_JTAG = south 0.54 0.62 tck trst_n tms tdi tdo
PINS_SCAN = south 0.63 0.97 test_mode scan_en
# Each chain's scan_in and scan_out share one of SCAN_CHAINS equal slots along this span, west
# to east by chain index, among the other south pins.
PINS_CHAINS = south 0.03 0.97 scan_in* scan_out*

# POWER GRID
RAIL_WIDTH = 0.018
M5_WIDTH = 0.12
M5_PITCH = 5.4
# M6 and M7 at 2.7 um bring the SRAMs' supply up from their M5 straps within 1.35 um. At 5.4
# and 10.8 um the drop at the macros was 3.4% (probe-1); at 2.7 it was 1.9%. Signals use under
# 5% of either layer.
M6_WIDTH = 0.288
M6_PITCH = 2.7
M7_WIDTH = 0.544
M7_PITCH = 2.7
# M8 and M9 carry no signals. At the widest strap the rules allow and a 5 um pitch the
# estimated drop was 1.6%, against 2.6% at 1.6 um and 8 um.
M8_WIDTH = 2.0
M8_PITCH = 5.0
M9_WIDTH = 2.0
M9_PITCH = 5.0
MACRO_M5_WIDTH = 0.12
MACRO_M5_PITCH = 1.2

# BUMPS
BUMP_PITCH = 50
BUMP_OFFSET = 25
BUMP_SIZE = 16

# IR ESTIMATE
SRAM_POWER_MW = 1.2
INPUT_ACTIVITY = 0.1
IR_LIMIT_PCT = 2.4

# PLACEMENT
PLACE_DENSITY = 0.62
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_LAYER = M4

# SCAN
SCAN_CHAINS = 16
# 1: global placement runs again with the chains, which are then ordered again
SCAN_PLACE_AGAIN = 1

# CLOCK TREE
CTS_BUFFER = BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 30
# most leaves that one buffer of the last trunk stage drives; more are split among clones
CTS_LEAF_FANOUT = 10
# clock whose last stages are sized for balance, the sizes tried (on one line, as checks/floorplan.py
# reads this file line by line), and the most slew in ps that a size may give at its loads at SS
CTS_CLOCK = clk_smp
CTS_SIZES = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
CTS_MAX_SLEW = 40
HOLD_MARGIN = 5
# ps by which the repair after the tree tightens the sample inputs' minimum delay, since their
# wires lost 5.4 ps of FF hold between the placement estimate and extraction (run layout-1)
SAMPLE_PORT_MARGIN = 10
# ps of SS setup slack that the repair after the tree aims for
CTS_SETUP_MARGIN = 0

# ROUTING
# Global-route derating, heaviest where M1 pin access crowds M2 and M3.
ROUTE_ADJUST_M2 = 0.45
ROUTE_ADJUST_M3 = 0.35
ROUTE_ADJUST_UPPER = 0.15

# ECO
# ps of FF hold slack that the repair on the routed database aims for, and of SS setup slack
# that a threshold swap must leave through the swapped cell
ECO_HOLD_MARGIN = 3
ECO_SETUP_MARGIN = 20

# REVISION B
# ps of FF hold slack that revision B's ECO aims for in every mode (the specification asks for
# at least 5 at sign-off), and the delay cell that it puts in front of a pin that no threshold
# swap can slow enough
REVB_HOLD_MARGIN = 8
REVB_DELAY_CELL = BUFx2_ASAP7_75t_R

# BASE FOR METAL-ONLY CHANGES
# Spare groups on a grid of 12 x 6 over the core, less the points at the macro array, give about
# 60 groups 13.7 x 13.3 um apart, so that every flop has one within 10 um of its grid point.
SPARE_COLUMNS = 12
SPARE_ROWS = 6

# CHECKS
# points, for the taps and port, tie and repair buffers added after sizing
UTILIZATION_TOLERANCE = 3
# points allowed above the sizing figure on the routed layout, for the clock tree and hold repair
UTILIZATION_GROWTH = 6
SLVT_MAX_PCT = 35
ASPECT_TOLERANCE = 0.01
