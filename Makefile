include flow/config.mk

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: spare-table spare-picture signoff-eco-line signoff-grade-line strap-table spare-src metal-src check-straps check-spares spare-checks metal-checks metal spare spare-synth metal-synth grade-description port-margins unit-paths revb revb-picture revb-timing revb-checks check-chain-order revb-bench-on-release revb-src revb-synth clock-tree eco routed_timing views check-views unit-picture pin-map check-x-rtl check-x check-scan-final check-scan-shift check-vectors chain-table check-clocks check-final power-sources check-power-sources signoff checks synth floorplan pdn ir_estimate scan place cts route route_timing finish timing check-floorplan check-scan early ci picture clean FORCE

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

BUILD = build/flow
RELEASE = build/flow
REVB = build/revb
SPARE = build/spare
METAL = build/metal
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps
SDC_DIR = constraints
SDC_FILES = $(wildcard $(SDC_DIR)/*.sdc)
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
LIMITS = signoff/$(DESIGN).limits.toml
FLOORPLAN_CONFIG = flow/config.mk
ECO_DELAY_CELLS = 0
BIST_PERIOD_PS = 909
TCK_LINES = 24
CHECK_DIR = build
XCHECK = tests/xcheck/run.py
IDCODE = 0x15352001
PICTURE = runs/final.png

# SPEED GRADE
# A speed grade is revision B hardened again at another clk_smp period. Its settings file names
# its build folder, design description, constraints and every setting that differs from release
# 1.1's, and is read here when GRADE is set.
ifdef GRADE
include flow/grade_$(GRADE).mk

# The grade's mode constraints are release 1.1's with its period and budgets, and its design
# description is revision B's with clk_smp at its period, so that the bench and the power
# judged from it run at the grade's clock.
SDC_FILES = $(addprefix $(SDC_DIR)/,$(notdir $(wildcard constraints/*.sdc)))

grade-description: $(DESIGN_JSON) $(SDC_FILES)

$(SDC_FILES) &: $(wildcard constraints/*.sdc) flow/grade_sdc.py flow/grade_$(GRADE).mk
	python3 flow/grade_sdc.py --source constraints --out $(SDC_DIR) --period-ps $(CLK_SMP_PERIOD_PS) \
	    --sample-input-ps $(SAMPLE_INPUT_PS) --symbol-output-ps $(SYMBOL_OUTPUT_PS)

$(DESIGN_JSON): flow/grade_$(GRADE).mk flow/grade_design.py FORCE
	python3 flow/grade_design.py --source $(REVB)/design.json --period-ps $(CLK_SMP_PERIOD_PS) \
	    --sdc $(SDC_DIR)/func.sdc --out $@
endif
export BUILD REPORTS SDC_DIR

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
# The sign-off modes; the hand-off views and revision B's stage use them too, so they stand outside
# the release stage rules.
MODES = func bist shift capture

# RTL
design_list = $(shell [ -f $(DESIGN_JSON) ] && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
export RTL_FILES := $(call design_list,files)
export RTL_INCLUDES := $(call design_list,inc)
export RTL_DEFINES := $(call design_list,defines)

# LIBRARIES
# Liberty files are unpacked into the build folder, because Yosys and ABC read them plain.
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
vt_tag = $(patsubst %VT,%,$(1))
first_vt = $(call vt_tag,$(firstword $(VT_FLAVORS)))
liberty_names = $(foreach vt,$(VT_FLAVORS),\
    asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
    asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
    asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBERTY_SS = $(addprefix $(BUILD)/lib/,$(call liberty_names,SS))
LIBERTY_FF = $(addprefix $(BUILD)/lib/,$(call liberty_names,FF))
LIBERTY_TT = $(addprefix $(BUILD)/lib/,$(call liberty_names,TT))
LIBRARIES = $(LIBERTY_SS) $(LIBERTY_FF)
export STDCELL_LIBERTY = $(LIBERTY_SS)
export STDCELL_LIBERTY_FF = $(LIBERTY_FF)
export STDCELL_LIBERTY_TT = $(LIBERTY_TT)
export MACRO_LIBERTY = $(LIB_DIR)/$(MACRO_MASTER).lib
export FLOP_LIBERTY = $(BUILD)/lib/asap7sc7p5t_SEQ_$(firstword $(VT_FLAVORS))_SS_nldm_220123.lib
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
export FIRST_VT = $(first_vt)
export TIE_HIGH = TIEHIx1_ASAP7_75t_$(first_vt) H
export TIE_LOW = TIELOx1_ASAP7_75t_$(first_vt) L
export PASS_BUFFER = BUFx2_ASAP7_75t_$(first_vt) A Y
export ABC_DRIVER = BUFx2_ASAP7_75t_$(first_vt)
export ABC_LOAD_FF = 3.9
export TAP_CELL = TAPCELL_ASAP7_75t_$(first_vt)

$(BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(LIB_DIR)/$*.lib.gz ]; then gunzip -c $(LIB_DIR)/$*.lib.gz > $@; else cp $(LIB_DIR)/$*.lib $@; fi

# STAGE SETTINGS
SYNTH_SETTINGS = THREADS DESIGN VT_FLAVORS MACRO_MASTER DONT_USE SYNTH_DONT_USE LOST_ARC_CELLS
FLOORPLAN_SETTINGS = THREADS MACRO_MASTER DIE_WIDTH DIE_HEIGHT UTILIZATION CORE_MARGIN SITE TAP_DISTANCE \
    MACRO_CHANNEL MACRO_PAIR_GAP MACRO_BANK_GAP MACRO_HALO CHANNEL_DENSITY \
    PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_GROUPS $(foreach group,$(PIN_GROUPS),PINS_$(group)) SCAN_CHAINS \
    BUMP_PITCH BUMP_OFFSET BUMP_SIZE
PDN_SETTINGS = THREADS RAIL_WIDTH M5_WIDTH M5_PITCH M6_WIDTH M6_PITCH M7_WIDTH M7_PITCH \
    M8_WIDTH M8_PITCH M9_WIDTH M9_PITCH MACRO_MASTER MACRO_HALO MACRO_M5_WIDTH MACRO_M5_PITCH \
    BUMP_PITCH BUMP_OFFSET BUMP_SIZE
IR_SETTINGS = THREADS MACRO_MASTER SRAM_POWER_MW INPUT_ACTIVITY IR_LIMIT_PCT PLACE_DENSITY
SCAN_SETTINGS = THREADS
PLACE_SETTINGS = THREADS DONT_USE PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
STITCH_SETTINGS = THREADS SCAN_CHAINS SCAN_PLACE_AGAIN PLACE_DENSITY DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
export $(sort $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(IR_SETTINGS) $(PLACE_SETTINGS) $(STITCH_SETTINGS))

# CONTENT STAMPS
# A stage reruns when the hash of its input files or the values of its settings change. The
# stamp is rewritten only then, so its date moves only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach name,$(1),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The layout's LEF paths in the .lyt count from the DEF's folder, so it is made beside the DEF.
# The SRAM has no GDS and stays an empty cell.
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='$(MACRO_MASTER)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1)/final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1
	grep -q "No orphan cells" $(2)/gds.log
endef

# RELEASE STAGES
# The ECO configurations' own checks run make with their build folder as BUILD. The release's
# stage rules would then point into that folder, so they are left out there; each ECO stage
# makes the database that those checks read.
ifeq ($(filter $(BUILD),$(REVB) $(SPARE) $(METAL)),)

# SYNTHESIS
synth: $(BUILD)/synth.v

$(STAMPS)/synth: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(BUILD)/synth.v: $(STAMPS)/synth | $(LIBRARIES)
	@mkdir -p $(REPORTS) $(LOGS)
	yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl
	awk '/design hierarchy/ {show = 1} show && / wires$$/ {exit} show' $(REPORTS)/synth_units.txt
	grep -E " cells$$|Chip area" $(REPORTS)/synth_stat.txt

# FLOORPLAN
floorplan: $(BUILD)/floorplan.odb

$(STAMPS)/floorplan: $(BUILD)/synth.v flow/floorplan.tcl flow/platform.tcl FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan | $(LIBRARIES)
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl
	cat $(REPORTS)/floorplan.txt

# POWER GRID
pdn: $(BUILD)/pdn.odb

$(STAMPS)/pdn: $(BUILD)/floorplan.odb flow/pdn.tcl FORCE
	$(call stamp,$(PDN_SETTINGS))

$(BUILD)/pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl

# IR ESTIMATE
ir_estimate: $(REPORTS)/ir_estimate.txt

$(STAMPS)/ir_estimate: $(BUILD)/pdn.odb flow/ir_estimate.tcl flow/platform.tcl $(SDC_FILES) FORCE
	$(call stamp,$(IR_SETTINGS))

$(REPORTS)/ir_estimate.txt: $(STAMPS)/ir_estimate | $(LIBRARIES)
	$(OPENROAD) -log $(LOGS)/ir_estimate.log flow/ir_estimate.tcl
	cat $@

# SCAN FLOP SWAP
scan: $(BUILD)/scan.odb

$(STAMPS)/scan: $(BUILD)/pdn.odb flow/scan.tcl FORCE
	$(call stamp,$(SCAN_SETTINGS))

$(BUILD)/scan.odb: $(STAMPS)/scan
	$(OPENROAD) -log $(LOGS)/scan.log flow/scan.tcl
	head -3 $(REPORTS)/scan.txt

# PLACEMENT
# Global placement, then the scan stitch on its locations, repair and legalization.
place: $(BUILD)/placed.odb

$(STAMPS)/global_place: $(BUILD)/scan.odb flow/place.tcl flow/platform.tcl $(SDC_FILES) FORCE
	$(call stamp,$(PLACE_SETTINGS))

$(BUILD)/global_placed.odb: $(STAMPS)/global_place | $(LIBRARIES)
	$(OPENROAD) -log $(LOGS)/place.log flow/place.tcl

$(STAMPS)/stitch: $(BUILD)/global_placed.odb flow/stitch.tcl flow/scan_order.py flow/platform.tcl $(SDC_FILES) FORCE
	$(call stamp,$(STITCH_SETTINGS))

$(BUILD)/placed.odb: $(STAMPS)/stitch | $(LIBRARIES)
	$(OPENROAD) -log $(LOGS)/stitch.log flow/stitch.tcl
	head -7 $(REPORTS)/stitch.txt

# TIMING
timing: $(foreach mode,$(MODES),$(REPORTS)/timing_$(mode).txt)

$(STAMPS)/timing_%: $(BUILD)/placed.odb flow/timing.tcl flow/platform.tcl $(SDC_FILES) FORCE
	$(call stamp,THREADS)

$(REPORTS)/timing_%.txt: $(STAMPS)/timing_% | $(LIBRARIES)
	MODE=$* $(OPENROAD) -log $(LOGS)/timing_$*.log flow/timing.tcl
	grep -A4 "^SUMMARY" $@

# The least setup (SS) and hold (FF) margins in func at each port group, read from a sign-off
# run's timing sessions, for the integration notes: make port-margins PORT_MARGINS_RUN=FOLDER.
PORT_MARGINS_RUN = build/signoff/$(DESIGN)
port-margins:
	python3 flow/port_margins.py --run $(PORT_MARGINS_RUN)

# The worst setup paths of each unit at SS on the placed database (PATH_COUNT each, default 20).
unit-paths: $(REPORTS)/unit_paths_func.txt

$(REPORTS)/unit_paths_%.txt: $(BUILD)/placed.odb flow/unit_paths.tcl $(SDC_FILES) | $(LIBRARIES)
	MODE=$* PATH_COUNT=$(or $(PATH_COUNT),20) $(OPENROAD) -log $(LOGS)/unit_paths_$*.log flow/unit_paths.tcl
	head -3 $@

# CLOCK TREE
CTS_SETTINGS = THREADS DONT_USE MACRO_MASTER MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CTS_BUFFER \
    CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_LEAF_FANOUT CTS_CLOCK CTS_SIZES CTS_MAX_SLEW
CTS_REPAIR_SETTINGS = THREADS DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER HOLD_MARGIN CTS_SETUP_MARGIN \
    SAMPLE_PORT_MARGIN
export CTS_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_LEAF_FANOUT CTS_CLOCK CTS_SIZES CTS_MAX_SLEW HOLD_MARGIN CTS_SETUP_MARGIN \
    SAMPLE_PORT_MARGIN

cts: $(BUILD)/cts.odb $(REPORTS)/cts_clocks.txt

$(STAMPS)/cts: $(BUILD)/placed.odb flow/cts.tcl flow/platform.tcl $(SDC_FILES) FORCE
	$(call stamp,$(CTS_SETTINGS))

$(BUILD)/clock_tree.odb: $(STAMPS)/cts | $(LIBRARIES)
	$(OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl

# Repair runs once a mode, one session each: setup and hold in func, then hold in shift and capture.
$(STAMPS)/cts_func: $(BUILD)/clock_tree.odb flow/cts_repair.tcl flow/platform.tcl $(SDC_FILES) FORCE
	$(call stamp,$(CTS_REPAIR_SETTINGS))

$(BUILD)/cts_func.odb: $(STAMPS)/cts_func | $(LIBRARIES)
	MODE=func IN_DB=clock_tree.odb OUT_DB=cts_func.odb $(OPENROAD) -log $(LOGS)/cts_func.log flow/cts_repair.tcl

$(STAMPS)/cts_shift: $(BUILD)/cts_func.odb flow/cts_repair.tcl flow/platform.tcl $(SDC_FILES) FORCE
	$(call stamp,$(CTS_REPAIR_SETTINGS))

$(BUILD)/cts_shift.odb: $(STAMPS)/cts_shift | $(LIBRARIES)
	MODE=shift IN_DB=cts_func.odb OUT_DB=cts_shift.odb $(OPENROAD) -log $(LOGS)/cts_shift.log flow/cts_repair.tcl

$(STAMPS)/cts_capture: $(BUILD)/cts_shift.odb flow/cts_repair.tcl flow/platform.tcl $(SDC_FILES) FORCE
	$(call stamp,$(CTS_REPAIR_SETTINGS))

$(BUILD)/cts.odb: $(STAMPS)/cts_capture | $(LIBRARIES)
	MODE=capture IN_DB=cts_shift.odb OUT_DB=cts.odb $(OPENROAD) -log $(LOGS)/cts_capture.log flow/cts_repair.tcl
	grep -h -E "^(func|shift|capture) +(ss|ff)" $(LOGS)/cts_func.log $(LOGS)/cts_shift.log $(LOGS)/cts_capture.log

# The clock check on the tree stage's database with placement parasitics, so that a miss in
# insertion or skew stops the flow before the route. Reports go to a folder of their own, since the
# routed database's reports take the same names.
CTS_CLOCK_REPORTS = $(foreach mode,func bist,$(foreach corner,ss ff,$(REPORTS)/cts_clocks/clocks_$(mode)_$(corner).txt))

$(REPORTS)/cts_clocks.txt: $(CTS_CLOCK_REPORTS) checks/clocks.py
	python3 checks/clocks.py --reports $(REPORTS)/cts_clocks > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	grep -E "skew|insertion" $@

$(REPORTS)/cts_clocks/clocks_%.txt: $(BUILD)/cts.odb flow/clock_report.tcl $(SDC_FILES) | $(LIBRARIES)
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) DB=$< PARASITICS=placement REPORTS=$(@D) \
	    $(OPENROAD) -log $(LOGS)/cts_clocks_$*.log flow/clock_report.tcl

# ROUTING
ROUTE_SETTINGS = THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER
export ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER

route: $(BUILD)/routed.odb

$(STAMPS)/global_route: $(BUILD)/cts.odb $(REPORTS)/cts_clocks.txt flow/global_route.tcl flow/platform.tcl $(SDC_FILES) FORCE
	$(call stamp,$(ROUTE_SETTINGS))

$(BUILD)/global_route.odb: $(STAMPS)/global_route | $(LIBRARIES)
	$(OPENROAD) -log $(LOGS)/global_route.log flow/global_route.tcl
	grep -A11 "GRT-0096" $(LOGS)/global_route.log

# One corner a session; judge these before detailed routing.
route_timing: $(REPORTS)/route_timing_func_ss.txt $(REPORTS)/route_timing_func_ff.txt

$(REPORTS)/route_timing_func_%.txt: $(BUILD)/global_route.odb flow/route_timing.tcl $(SDC_FILES) | $(LIBRARIES)
	MODE=func CORNER=$* $(OPENROAD) -log $(LOGS)/route_timing_func_$*.log flow/route_timing.tcl
	grep -A2 "^SUMMARY" $@

$(STAMPS)/route: $(BUILD)/global_route.odb flow/route.tcl FORCE
	$(call stamp,$(ROUTE_SETTINGS))

$(BUILD)/routed.odb: $(STAMPS)/route | $(LIBRARIES)
	$(OPENROAD) -log $(LOGS)/route.log flow/route.tcl

# ECO
# Repair on the routed database's extracted parasitics, one mode a session: hold at FF with a
# small margin, kept clear of setup at SS. Each session strips the wires of the nets it changed,
# and the ECO route then routes those nets alone.
ECO_SETTINGS = THREADS DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_ADJUST_M2 \
    ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER ECO_HOLD_MARGIN ECO_SETUP_MARGIN
export ECO_HOLD_MARGIN ECO_SETUP_MARGIN

eco: $(BUILD)/eco.odb $(foreach mode,$(MODES),$(REPORTS)/eco_timing_$(mode).txt)

$(STAMPS)/eco_extract: $(BUILD)/routed.odb flow/eco_extract.tcl FORCE
	$(call stamp,THREADS)

$(BUILD)/routed.spef: $(STAMPS)/eco_extract
	$(OPENROAD) -log $(LOGS)/eco_extract.log flow/eco_extract.tcl

$(STAMPS)/eco_func: $(BUILD)/routed.spef flow/eco.tcl flow/platform.tcl $(SDC_FILES) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(BUILD)/eco_func.odb: $(STAMPS)/eco_func | $(LIBRARIES)
	MODE=func IN_DB=routed.odb OUT_DB=eco_func.odb $(OPENROAD) -log $(LOGS)/eco_func.log flow/eco.tcl

$(STAMPS)/eco_bist: $(BUILD)/eco_func.odb flow/eco.tcl flow/platform.tcl $(SDC_FILES) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(BUILD)/eco_bist.odb: $(STAMPS)/eco_bist | $(LIBRARIES)
	MODE=bist IN_DB=eco_func.odb OUT_DB=eco_bist.odb $(OPENROAD) -log $(LOGS)/eco_bist.log flow/eco.tcl

$(STAMPS)/eco_shift: $(BUILD)/eco_bist.odb flow/eco.tcl flow/platform.tcl $(SDC_FILES) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(BUILD)/eco_shift.odb: $(STAMPS)/eco_shift | $(LIBRARIES)
	MODE=shift IN_DB=eco_bist.odb OUT_DB=eco_shift.odb $(OPENROAD) -log $(LOGS)/eco_shift.log flow/eco.tcl

$(STAMPS)/eco_capture: $(BUILD)/eco_shift.odb flow/eco.tcl flow/platform.tcl $(SDC_FILES) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(BUILD)/eco_capture.odb: $(STAMPS)/eco_capture | $(LIBRARIES)
	MODE=capture IN_DB=eco_shift.odb OUT_DB=eco_capture.odb $(OPENROAD) -log $(LOGS)/eco_capture.log flow/eco.tcl
	grep -h -E "^(func|bist|shift|capture):? +(before|repaired|threshold|nets)" $(foreach mode,$(MODES),$(LOGS)/eco_$(mode).log)

# Where ECO_DELAY_CELLS is 1, revision B's delay cell step follows the swaps in every mode, one
# mode a session, for the FF hold endpoints that the swaps leave under the margin.
ifeq ($(ECO_DELAY_CELLS),1)
ECO_ROUTE_START = delay_capture
ECO_BEFORE_func = eco_capture
ECO_BEFORE_bist = delay_func
ECO_BEFORE_shift = delay_bist
ECO_BEFORE_capture = delay_shift

define delay_stage
$(STAMPS)/delay_$(1): $(BUILD)/$(ECO_BEFORE_$(1)).odb $(BUILD)/routed.spef flow/revb_delay.tcl flow/revb_edit.tcl \
    flow/platform.tcl $(SDC_FILES) FORCE
	$$(call stamp,$(ECO_SETTINGS) REVB_DELAY_CELL)

$(BUILD)/delay_$(1).odb: $(STAMPS)/delay_$(1) | $(LIBRARIES)
	MODE=$(1) IN_DB=$(BUILD)/$(ECO_BEFORE_$(1)).odb OUT_DB=$$@ SPEF=$(BUILD)/routed.spef REVB_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    $(OPENROAD) -log $(LOGS)/delay_$(1).log flow/revb_delay.tcl
	grep -h "revb: $(1): delay cells" $(LOGS)/delay_$(1).log
endef
$(foreach mode,$(MODES),$(eval $(call delay_stage,$(mode))))
else
ECO_ROUTE_START = eco_capture
endif

$(STAMPS)/eco_route: $(BUILD)/$(ECO_ROUTE_START).odb flow/eco_route.tcl flow/route_retry.tcl FORCE
	$(call stamp,THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER)

$(BUILD)/eco.odb: $(STAMPS)/eco_route | $(LIBRARIES)
	IN_DB=$(ECO_ROUTE_START).odb $(OPENROAD) -log $(LOGS)/eco_route.log flow/eco_route.tcl
	python3 checks/eco_wires.py --before $(BUILD)/routed.def --after $(BUILD)/eco.def --rerouted $(REPORTS)/eco_nets.txt \
	    $(if $(filter 1,$(ECO_DELAY_CELLS)),--reworked $(REPORTS)/eco_reworked_nets.txt)

# Timing of the ECO result, and of the routed database for comparison, one mode a session.
$(REPORTS)/eco_timing_%.txt: $(BUILD)/eco.odb flow/eco.tcl $(SDC_FILES) | $(LIBRARIES)
	MODE=$* IN_DB=eco.odb REPORT=$@ $(OPENROAD) -log $(LOGS)/eco_timing_$*.log flow/eco.tcl
	head -6 $@

$(REPORTS)/routed_timing_%.txt: $(BUILD)/routed.odb flow/eco.tcl $(SDC_FILES) | $(LIBRARIES)
	MODE=$* IN_DB=routed.odb REPORT=$@ $(OPENROAD) -log $(LOGS)/routed_timing_$*.log flow/eco.tcl
	head -6 $@

routed_timing: $(foreach mode,$(MODES),$(REPORTS)/routed_timing_$(mode).txt)

# FINISH
CELL_GDS = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

finish: $(BUILD)/final.gds

$(STAMPS)/finish: $(BUILD)/eco.odb flow/finish.tcl FORCE
	$(call stamp,THREADS VT_FLAVORS)


$(BUILD)/final.odb: $(STAMPS)/finish | $(LIBRARIES)
	$(OPENROAD) -log $(LOGS)/finish.log flow/finish.tcl

$(BUILD)/final.gds: $(BUILD)/final.odb
	$(call stream_gds,$(BUILD),$(LOGS))
endif

# HAND-OFF VIEWS
# Everything is written from the signed-off routed database. The layout session extracts the SPEF
# that every later session reads. Each mode SDC and each corner's timing model has a session of
# its own, and the models are written from the func SDC.
VIEWS = $(BUILD)/views
VIEW_CORNERS = ss tt ff
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN),.gds .v .lef .spef _chains.txt) \
    $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The chain order is traced in the routed database, lockup latches and ports included.
$(VIEWS)/$(DESIGN)_chains.txt: $(BUILD)/final.odb flow/chains.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	$(OPENROAD) -log $(LOGS)/chains.log flow/chains.tcl

$(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef &: $(BUILD)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	VIEWS=$(VIEWS) $(OPENROAD) -log $(LOGS)/views.log flow/views.tcl

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN).spef flow/views_sdc.tcl $(SDC_FILES) | $(LIBRARIES) $(LIBERTY_TT)
	MODE=$* VIEWS=$(VIEWS) $(OPENROAD) -log $(LOGS)/views_sdc_$*.log flow/views_sdc.tcl

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_func.sdc flow/views_model.tcl | $(LIBRARIES) $(LIBERTY_TT)
	CORNER=$* VIEWS=$(VIEWS) $(OPENROAD) -log $(LOGS)/views_model_$*.log flow/views_model.tcl

# The block as a macro in a one-instance top, read from the LEF and each corner's model, against
# the routed DEF, the flat layout's port timing and the port budgets of the limits file. Each mode
# SDC is read back too and must give the constraints of its source files. CHECK_VIEWS points the
# check at another folder of views, such as a damaged copy.
CHECK_VIEWS = $(VIEWS)

check-views: views
	python3 checks/views.py --def $(BUILD)/final.def --views $(CHECK_VIEWS) --design $(DESIGN) \
	    --limits $(LIMITS) --corners $(VIEW_CORNERS) --modes $(MODES) \
	    --reports $(REPORTS) --work $(BUILD)/views_check --jobs $(THREADS)

# POWER SOURCES
# The bump feed points that the grid stage writes are committed for sign-off, and must match.
power-sources: $(BUILD)/pdn.odb
	{ echo "# Generated by flow/pdn.tcl through 'make power-sources': the M9 points under each bump."; \
	    cat $(BUILD)/bump_sources.toml; } > signoff/power_sources.toml

check-power-sources: $(BUILD)/pdn.odb
	{ echo "# Generated by flow/pdn.tcl through 'make power-sources': the M9 points under each bump."; \
	    cat $(BUILD)/bump_sources.toml; } | diff -q - signoff/power_sources.toml

# PICTURE
# The layout picture in runs/ is made here from the routed DEF: M3 to M5 and the macros.
picture: $(BUILD)/final.odb
	klayout -zz -rd def_file=$(BUILD)/final.def -rd png_file=$(PICTURE) -r flow/picture.py

# Placed cells coloured by top-level unit, with the macros outlined.
unit-picture: $(BUILD)/final.odb
	klayout -zz -rd def_file=$(BUILD)/final.def -rd png_file=runs/units.png -r flow/unit_picture.py

# The pin table of the integration notes, from the routed DEF.
pin-map: $(BUILD)/final.odb
	python3 flow/pin_map.py --def $(BUILD)/final.def --out doc/pin_map.rst

# CHECKS
# The own checks write under CHECK_DIR and run the four-state check from XCHECK, so that
# revision B's runs of them keep to its own folder and its patched copy.
LEFS = $(TECH_LEF) $(CELL_LEFS)

check-floorplan: $(BUILD)/placed.odb
	python3 checks/floorplan.py --config $(FLOORPLAN_CONFIG) --def $(BUILD)/placed.def --lef $(LEFS)

check-scan: $(BUILD)/placed.odb
	python3 checks/scan.py --def $(BUILD)/placed.def --lef $(CELL_LEFS) --placed

check-scan-final: $(BUILD)/final.odb
	python3 checks/scan.py --def $(BUILD)/final.def --lef $(CELL_LEFS) $(SCAN_CHECK_ARGS)

# Shift through every chain of the routed netlist.
check-scan-shift: $(BUILD)/final.odb
	$(MAKE) -s -C tests/scan shift NETLIST=$(CURDIR)/$(BUILD)/final.v CHAINS=$(CURDIR)/$(REPORTS)/scan_chains.txt \
	    OUT=$(CURDIR)/$(CHECK_DIR)/scan_check/shift

# The chain table of the test description is generated from the chain order and committed, with
# the run named on the command line (make chain-table RUN=name).
chain-table: $(VIEWS)/$(DESIGN)_chains.txt
	$(if $(RUN),,$(error RUN must name the run whose routed database gave the chain order))
	python3 tests/tester/chain_table.py --chains $< --run $(RUN) --out doc/test_chains.rst

# Tester vectors for the chain flush and the memory BIST, replayed on the routed netlist.
# The BIST vectors read the IDCODE first, with the value that the test description gives.
check-vectors: $(VIEWS)/$(DESIGN)_chains.txt
	python3 tests/tester/vectors.py --chains $< --idcode $(IDCODE) --bist-period-ps $(BIST_PERIOD_PS) \
	    --tck-lines $(TCK_LINES) --out $(CHECK_DIR)/tester/vectors
	python3 tests/tester/replay.py --netlist $(BUILD)/final.v --vectors $(CHECK_DIR)/tester/vectors \
	    --out $(CHECK_DIR)/tester/replay

# Four-state check of the control outputs after reset.
check-x-rtl:
	python3 $(XCHECK) --design rtl --build $(CHECK_DIR)/xcheck

check-x: $(BUILD)/final.odb
	python3 $(XCHECK) --design gates --netlist $(BUILD)/final.v --build $(CHECK_DIR)/xcheck

check-final: $(BUILD)/final.odb
	python3 checks/floorplan.py --config $(FLOORPLAN_CONFIG) --def $(BUILD)/final.def --final --lef $(LEFS)

# Clock arrivals at every register, one mode and corner a session.
CLOCK_REPORTS = $(foreach mode,func bist,$(foreach corner,ss ff,$(REPORTS)/clocks_$(mode)_$(corner).txt))

check-clocks: $(CLOCK_REPORTS)
	python3 checks/clocks.py --reports $(REPORTS) $(CLOCK_CHECK_ARGS)

$(REPORTS)/clocks_%.txt: $(BUILD)/final.odb flow/clock_report.tcl $(SDC_FILES) | $(LIBRARIES)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) DB=$< \
	    $(OPENROAD) -log $(LOGS)/clocks_$*.log flow/clock_report.tcl

# Tree view of the clocks on a database (DB, default the final one), at one corner (CORNER, default
# ss), with the parasitics named (PARASITICS: extracted; placement for a database before the route;
# global_route for the global route's database).
clock-tree:
	@mkdir -p $(REPORTS)
	CORNER=$(or $(CORNER),ss) DB=$(or $(DB),$(BUILD)/final.odb) PARASITICS=$(or $(PARASITICS),extracted) \
	    OUT=$(REPORTS)/clock_tree_table.txt $(OPENROAD) -log $(LOGS)/clock_tree.log flow/clock_tree.tcl
	python3 flow/clock_tree.py $(REPORTS)/clock_tree_table.txt > $(REPORTS)/clock_tree.txt
	@echo "written $(REPORTS)/clock_tree.txt"

early: $(BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/placed.odb

ci: place early check-floorplan check-scan

# REVISION B
# Revision B is a functional ECO on release 1.1's finished database. The release sources stay as
# they are: the patches in eco/ are applied to a copy, which is synthesized with the same script
# and settings, and the ECO stage edits a copy of the finished database.
REVB_SRC = $(REVB)/src
REVB_REPORTS = $(REVB)/reports
REVB_LOGS = $(REVB)/logs
REVB_STAMPS = $(REVB)/stamps
REVB_RTL = $(addprefix $(REVB_SRC)/,$(RTL_FILES))
REVB_COPIED = design.json $(RTL_FILES) $(sort $(wildcard tb/* tests/*/*.sv tests/*/*.py tests/*/*.v tests/*/Makefile))

revb-src: $(REVB)/design.json

$(REVB_STAMPS)/src: eco/rtl.patch eco/tb.patch $(REVB_COPIED) FORCE
	$(call stamp,)

# The copy holds the project's design description, RTL, bench and tests, so that the tests run
# from it as from the project. The sign-off design description is written beside the copy, with
# the RTL and bench paths pointing into it.
$(REVB)/design.json $(REVB_RTL) &: $(REVB_STAMPS)/src
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r design.json rtl tb tests $(REVB_SRC)/
	patch -p1 -d $(REVB_SRC) --no-backup-if-mismatch < eco/rtl.patch
	patch -p1 -d $(REVB_SRC) --no-backup-if-mismatch < eco/tb.patch
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	    d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(REVB_SRC)/design.json $(REVB_SRC)/ $(REVB)/design.json

revb-synth: $(REVB)/synth.v

$(REVB_STAMPS)/synth: $(REVB)/design.json $(REVB_RTL) flow/synth.tcl FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(REVB)/synth.v: $(REVB_STAMPS)/synth | $(LIBRARIES)
	@mkdir -p $(REVB_REPORTS) $(REVB_LOGS)
	BUILD=$(REVB) REPORTS=$(REVB_REPORTS) RTL_FILES="$(REVB_RTL)" yosys -q -l $(REVB_LOGS)/synth.log -c flow/synth.tcl
	grep -E " cells$$|Chip area" $(REVB_REPORTS)/synth_stat.txt

# The cones that differ between the two netlists, as the ECO stage copies them.
$(REVB)/cones.txt: $(RELEASE)/synth.v $(REVB)/synth.v flow/revb_cones.py | $(LIBRARIES)
	python3 flow/revb_cones.py --old $(RELEASE)/synth.v --new $(REVB)/synth.v --liberty $(LIBERTY_SS) $(MACRO_LIBERTY) \
	    --out $@

# The ECO stage. Its start is a copy of release 1.1's finished database, under the name that
# the release's extraction and threshold swap scripts read, so that both run unchanged on it.
REVB_SETTINGS = THREADS DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_ADJUST_M2 \
    ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER ECO_SETUP_MARGIN REVB_HOLD_MARGIN REVB_DELAY_CELL
export REVB_HOLD_MARGIN REVB_DELAY_CELL

$(REVB)/routed.odb: $(RELEASE)/final.odb
	@mkdir -p $(@D) $(REVB_LOGS) $(REVB_REPORTS)
	cp $< $@

$(REVB_STAMPS)/extract: $(REVB)/routed.odb flow/eco_extract.tcl FORCE
	$(call stamp,THREADS)

$(REVB)/routed.spef: $(REVB_STAMPS)/extract
	BUILD=$(REVB) $(OPENROAD) -log $(REVB_LOGS)/extract.log flow/eco_extract.tcl

# The functional patch.
$(REVB_STAMPS)/patch: $(REVB)/routed.odb $(REVB)/cones.txt flow/revb_patch.tcl flow/revb_edit.tcl FORCE
	$(call stamp,$(REVB_SETTINGS))

$(REVB)/patched.odb: $(REVB_STAMPS)/patch
	START_DB=$(REVB)/routed.odb OUT_DB=$@ PLAN=$(REVB)/cones.txt REMOVED_CELLS=$(REVB_REPORTS)/removed_cells.txt \
	    REMOVED_NETS=$(REVB_REPORTS)/removed_nets.txt $(OPENROAD) -log $(REVB_LOGS)/patch.log flow/revb_patch.tcl
	grep "revb: summary" $(REVB_LOGS)/patch.log

# Hold: the release's threshold swaps with revision B's margin, one mode a session, then delay
# cells where they did not reach it, one mode a session.
REVB_BEFORE_swap_func = patched
REVB_BEFORE_swap_bist = swap_func
REVB_BEFORE_swap_shift = swap_bist
REVB_BEFORE_swap_capture = swap_shift
REVB_BEFORE_delay_func = swap_capture
REVB_BEFORE_delay_bist = delay_func
REVB_BEFORE_delay_shift = delay_bist
REVB_BEFORE_delay_capture = delay_shift

define revb_hold_stage
$(REVB_STAMPS)/$(1)_$(2): $(REVB)/$(REVB_BEFORE_$(1)_$(2)).odb $(REVB)/routed.spef flow/$(3) flow/revb_edit.tcl \
    flow/platform.tcl $(SDC_FILES) FORCE
	$$(call stamp,$(REVB_SETTINGS))

$(REVB)/$(1)_$(2).odb: $(REVB_STAMPS)/$(1)_$(2) | $(LIBRARIES)
	BUILD=$(REVB) MODE=$(2) IN_DB=$(if $(filter swap,$(1)),,$(REVB)/)$(REVB_BEFORE_$(1)_$(2)).odb \
	    OUT_DB=$(if $(filter swap,$(1)),,$(REVB)/)$(1)_$(2).odb SPEF=$(REVB)/routed.spef \
	    ECO_HOLD_MARGIN=$(REVB_HOLD_MARGIN) $(OPENROAD) -log $(REVB_LOGS)/$(1)_$(2).log flow/$(3)
	grep -h -E "^$(2):? +(before|repaired|threshold)|revb: $(2): delay cells" $(REVB_LOGS)/$(1)_$(2).log
endef
$(foreach mode,$(MODES),$(eval $(call revb_hold_stage,swap,$(mode),eco.tcl)))
$(foreach mode,$(MODES),$(eval $(call revb_hold_stage,delay,$(mode),revb_delay.tcl)))

# The incremental route, antenna repair, fill and the final database; then the wires of every
# net that was not rerouted or removed are compared with the start's.
$(REVB_STAMPS)/route: $(REVB)/delay_capture.odb flow/revb_route.tcl flow/revb_edit.tcl flow/route_retry.tcl FORCE
	$(call stamp,THREADS VT_FLAVORS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER)

$(REVB)/final.odb: $(REVB_STAMPS)/route | $(LIBRARIES)
	IN_DB=$(REVB)/delay_capture.odb OUT_DB=$@ NET_LIST=$(REVB_REPORTS)/rerouted_nets.txt REPORTS=$(REVB_REPORTS) \
	    $(OPENROAD) -log $(REVB_LOGS)/route.log flow/revb_route.tcl
	cp $(RELEASE)/reports/scan_chains.txt $(REVB_REPORTS)/scan_chains.txt

# The wire comparison is a target of its own, so that a failure keeps the routed database. Nets
# whose wires the router reworked without being asked to are listed in reworked_nets.txt and
# counted among the rerouted ones; any other difference fails.
$(REVB_REPORTS)/wires.txt: $(REVB)/final.odb checks/eco_wires.py
	python3 checks/eco_wires.py --before $(REVB)/routed.def --after $(REVB)/final.def \
	    --rerouted $(REVB_REPORTS)/rerouted_nets.txt --removed $(REVB_REPORTS)/removed_nets.txt \
	    --reworked $(REVB_REPORTS)/reworked_nets.txt > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	tail -4 $@

$(REVB)/final.gds: $(REVB)/final.odb
	$(call stream_gds,$(REVB),$(REVB_LOGS))

# Timing of the start and of the result in each mode at SS and FF, one corner a session. The
# sixteen sessions run four at a time with two threads each.
REVB_TIMING_OPENROAD = openroad -no_init -no_splash -exit -threads 2
REVB_TIMING = $(foreach db,start final,$(foreach mode,$(MODES),$(foreach corner,ss ff,$(REVB_REPORTS)/timing_$(db)_$(mode)_$(corner).txt)))

revb-timing: $(REVB_TIMING)
	grep -h -E "^(TIMING|setup|hold)" $(REVB_TIMING)

$(REVB_REPORTS)/timing_start_%.txt: $(REVB)/routed.odb flow/revb_timing.tcl $(SDC_FILES) | $(LIBRARIES)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) DB=$< REPORT=$@ THREADS=2 \
	    $(REVB_TIMING_OPENROAD) -log $(REVB_LOGS)/timing_start_$*.log flow/revb_timing.tcl

$(REVB_REPORTS)/timing_final_%.txt: $(REVB)/final.odb flow/revb_timing.tcl $(SDC_FILES) | $(LIBRARIES)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) DB=$< REPORT=$@ THREADS=2 \
	    $(REVB_TIMING_OPENROAD) -log $(REVB_LOGS)/timing_final_$*.log flow/revb_timing.tcl

revb: $(REVB)/final.gds $(REVB_REPORTS)/wires.txt
	$(MAKE) --no-print-directory -j4 revb-timing

# Revision B's own checks: the release's, on the ECO layout, through make with the revision's
# build folder, its patched copy and its IDCODE. The power grid and its feed points are the
# release's, checked there. check-chain-order compares the chain order traced in the ECO layout
# with the release's; it runs after both layouts' checks, since it reads both views folders.
REVB_IDCODE = 0x25352001
REVB_MAKE = $(MAKE) --no-print-directory BUILD=$(REVB) CHECK_DIR=$(REVB)/checks \
    XCHECK=$(REVB_SRC)/tests/xcheck/run.py IDCODE=$(REVB_IDCODE)
REVB_OWN_CHECKS = check-final check-scan-final check-scan-shift check-vectors check-views check-x-rtl check-x check-clocks
CHAIN_ORDER_BEFORE = $(RELEASE)/views/$(DESIGN)_chains.txt
CHAIN_ORDER_AFTER = $(REVB)/views/$(DESIGN)_chains.txt

revb-checks: $(REVB)/design.json
	status=0; for target in $(REVB_OWN_CHECKS); do \
	    $(REVB_MAKE) $$target || { echo "FAILED: revision B $$target"; status=1; }; \
	done; exit $$status

# Revision B's bench on release 1.1's synthesized and final netlists, where it must fail on the
# ID register and the IDCODE. The target passes when sign-off's gatesim check fails there.
revb-bench-on-release: $(REVB)/design.json $(RELEASE)/final.odb
	signoff run signoff/$(DESIGN)_revb.toml -j $(THREADS) --only gatesim -D synth=$(RELEASE)/synth.v \
	    -D layout=$(RELEASE)/final --out build/signoff/revb_bench_on_release > build/revb_bench_on_release.log 2>&1 || true
	cat build/revb_bench_on_release.log
	grep -q "^FAIL  gatesim" build/revb_bench_on_release.log

check-chain-order:
	$(MAKE) --no-print-directory $(RELEASE)/views/$(DESIGN)_chains.txt
	$(REVB_MAKE) $(REVB)/views/$(DESIGN)_chains.txt
	python3 checks/chain_order.py --before $(CHAIN_ORDER_BEFORE) --after $(CHAIN_ORDER_AFTER)

# RELEASE 1.4: METAL-PROGRAMMABLE IDS
# Release 1.4 is set aside. Its stages below are outside `make signoff` and CI. They run at
# 25fbca1, on the release 1.1 layout of that commit, which is the signed-off one; their layouts
# were last built at 2b1fb53 (runs spare-3 and metal-2). They are kept as they ran there, and are
# not run on this commit's release 1.1.
# The base (sorrento_str_spare) is release 1.1's sources with the strap patch, and the product
# (sorrento_str_metal) revision B's patched copy with it. The strap values of each copy come from
# the ID settings, written into the copy as a package.
ID_SETTINGS = eco/ids.toml
ID_VALUES = python3 flow/id_values.py
copy_rtl = $(shell [ -f $(1)/design.json ] && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json)

# folder, configuration, patches
define patched_copy
$(1)/stamps/src: $(3) $(ID_SETTINGS) flow/id_values.py $(REVB_COPIED) FORCE
	$$(call stamp,)

$(1)/design.json: $(1)/stamps/src
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r design.json rtl tb tests $(1)/src/
	for patch in $(3); do patch -p1 -d $(1)/src --no-backup-if-mismatch < $$$$patch; done
	$(ID_VALUES) package --settings $(ID_SETTINGS) --config $(2) --out $(1)/src/rtl/str_id_values.sv
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	    d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(1)/src/design.json $(1)/src/ $(1)/design.json

$(1)/stamps/synth: $(1)/stamps/src $(1)/design.json flow/synth.tcl FORCE
	$$(call stamp,$(SYNTH_SETTINGS))

$(1)/synth.v: $(1)/stamps/synth | $(LIBRARIES)
	@mkdir -p $(1)/reports $(1)/logs
	BUILD=$(1) REPORTS=$(1)/reports RTL_FILES="$$(call copy_rtl,$(1))" yosys -q -l $(1)/logs/synth.log -c flow/synth.tcl
	grep -E " cells$$$$|Chip area" $(1)/reports/synth_stat.txt
endef
$(eval $(call patched_copy,$(SPARE),$(DESIGN)_spare,eco/strap.patch))
$(eval $(call patched_copy,$(METAL),$(DESIGN)_metal,eco/rtl.patch eco/tb.patch eco/strap.patch))

# The strap table of the test description is generated from the ID settings and committed.
strap-table:
	$(ID_VALUES) table --settings $(ID_SETTINGS) --config $(DESIGN)_spare --to $(DESIGN)_metal --out doc/test_straps.rst

spare-src: $(SPARE)/design.json
metal-src: $(METAL)/design.json
spare-synth: $(SPARE)/synth.v
metal-synth: $(METAL)/synth.v

# BASE STAGE
# The base is an ECO on release 1.1's finished database, run beside revision B's: the cones that
# the straps change, copied from the base's netlist with the straps under their own names; the
# spare groups; revision B's hold steps with its margin; the incremental route and fill. Its
# sessions name what they add with the prefix base.
SPARE_REPORTS = $(SPARE)/reports
SPARE_LOGS = $(SPARE)/logs
SPARE_STAMPS = $(SPARE)/stamps
SPARE_MAKE = ECO_PREFIX=base BUILD=$(SPARE)
STRAP_CELLS = ^u_(tap|apb)\.g_\w+\\\[\d+\\\]\.u_strap\.u_(high|low)$$
SPARE_SETTINGS = $(REVB_SETTINGS) MACRO_MASTER MACRO_HALO FIRST_VT SPARE_COLUMNS SPARE_ROWS
export SPARE_COLUMNS SPARE_ROWS

$(SPARE)/routed.odb: $(RELEASE)/final.odb
	@mkdir -p $(@D) $(SPARE_LOGS) $(SPARE_REPORTS)
	cp $< $@

$(SPARE_STAMPS)/extract: $(SPARE)/routed.odb flow/eco_extract.tcl FORCE
	$(call stamp,THREADS)

$(SPARE)/routed.spef: $(SPARE_STAMPS)/extract
	BUILD=$(SPARE) $(OPENROAD) -log $(SPARE_LOGS)/extract.log flow/eco_extract.tcl

$(SPARE)/cones.txt: $(RELEASE)/synth.v $(SPARE)/synth.v flow/revb_cones.py | $(LIBRARIES)
	python3 flow/revb_cones.py --old $(RELEASE)/synth.v --new $(SPARE)/synth.v --liberty $(LIBERTY_SS) $(MACRO_LIBERTY) \
	    --prefix base --kept '$(STRAP_CELLS)' --out $@

$(SPARE_STAMPS)/patch: $(SPARE)/routed.odb $(SPARE)/cones.txt flow/revb_patch.tcl flow/revb_edit.tcl FORCE
	$(call stamp,$(SPARE_SETTINGS))

$(SPARE)/patched.odb: $(SPARE_STAMPS)/patch
	$(SPARE_MAKE) START_DB=$(SPARE)/routed.odb OUT_DB=$@ PLAN=$(SPARE)/cones.txt REMOVED_CELLS=$(SPARE_REPORTS)/removed_cells.txt \
	    REMOVED_NETS=$(SPARE_REPORTS)/removed_nets.txt $(OPENROAD) -log $(SPARE_LOGS)/patch.log flow/revb_patch.tcl
	grep "base: summary" $(SPARE_LOGS)/patch.log

$(SPARE_STAMPS)/spares: $(SPARE)/patched.odb flow/spare_cells.tcl flow/revb_edit.tcl FORCE
	$(call stamp,$(SPARE_SETTINGS))

$(SPARE)/spares.odb: $(SPARE_STAMPS)/spares
	$(SPARE_MAKE) IN_DB=$(SPARE)/patched.odb OUT_DB=$@ $(OPENROAD) -log $(SPARE_LOGS)/spares.log flow/spare_cells.tcl
	grep "base: summary" $(SPARE_LOGS)/spares.log

SPARE_BEFORE_swap_func = spares
SPARE_BEFORE_swap_bist = swap_func
SPARE_BEFORE_swap_shift = swap_bist
SPARE_BEFORE_swap_capture = swap_shift
SPARE_BEFORE_delay_func = swap_capture
SPARE_BEFORE_delay_bist = delay_func
SPARE_BEFORE_delay_shift = delay_bist
SPARE_BEFORE_delay_capture = delay_shift

define spare_hold_stage
$(SPARE_STAMPS)/$(1)_$(2): $(SPARE)/$(SPARE_BEFORE_$(1)_$(2)).odb $(SPARE)/routed.spef flow/$(3) flow/revb_edit.tcl \
    flow/platform.tcl $(SDC_FILES) FORCE
	$$(call stamp,$(SPARE_SETTINGS))

$(SPARE)/$(1)_$(2).odb: $(SPARE_STAMPS)/$(1)_$(2) | $(LIBRARIES)
	$(SPARE_MAKE) MODE=$(2) IN_DB=$(if $(filter swap,$(1)),,$(SPARE)/)$(SPARE_BEFORE_$(1)_$(2)).odb \
	    OUT_DB=$(if $(filter swap,$(1)),,$(SPARE)/)$(1)_$(2).odb SPEF=$(SPARE)/routed.spef \
	    ECO_HOLD_MARGIN=$(REVB_HOLD_MARGIN) $(OPENROAD) -log $(SPARE_LOGS)/$(1)_$(2).log flow/$(3)
	grep -h -E "^$(2):? +(before|repaired|threshold)|base: $(2): delay cells" $(SPARE_LOGS)/$(1)_$(2).log
endef
$(foreach mode,$(MODES),$(eval $(call spare_hold_stage,swap,$(mode),eco.tcl)))
$(foreach mode,$(MODES),$(eval $(call spare_hold_stage,delay,$(mode),revb_delay.tcl)))

$(SPARE_STAMPS)/route: $(SPARE)/delay_capture.odb flow/revb_route.tcl flow/revb_edit.tcl flow/route_retry.tcl FORCE
	$(call stamp,THREADS VT_FLAVORS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER)

$(SPARE)/final.odb: $(SPARE_STAMPS)/route | $(LIBRARIES)
	$(SPARE_MAKE) IN_DB=$(SPARE)/delay_capture.odb OUT_DB=$@ NET_LIST=$(SPARE_REPORTS)/rerouted_nets.txt REPORTS=$(SPARE_REPORTS) \
	    $(OPENROAD) -log $(SPARE_LOGS)/route.log flow/revb_route.tcl
	cp $(RELEASE)/reports/scan_chains.txt $(SPARE_REPORTS)/scan_chains.txt

$(SPARE_REPORTS)/wires.txt: $(SPARE)/final.odb checks/eco_wires.py
	python3 checks/eco_wires.py --before $(SPARE)/routed.def --after $(SPARE)/final.def \
	    --rerouted $(SPARE_REPORTS)/rerouted_nets.txt --removed $(SPARE_REPORTS)/removed_nets.txt \
	    --reworked $(SPARE_REPORTS)/reworked_nets.txt > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	tail -4 $@

$(SPARE)/final.gds: $(SPARE)/final.odb
	$(call stream_gds,$(SPARE),$(SPARE_LOGS))

spare: $(SPARE)/final.gds $(SPARE_REPORTS)/wires.txt

# METAL STAGE
# The product is a metal-only stage on the base's finished database: the straps whose value
# differs between the two ID settings move to their other tie cell, and only their nets are
# routed, in a scratch session that holds every other wire. No cell or fill cell changes.
METAL_REPORTS = $(METAL)/reports
METAL_LOGS = $(METAL)/logs
METAL_STAMPS = $(METAL)/stamps
METAL_MAKE = ECO_PREFIX=metal BUILD=$(METAL)

$(METAL)/start.odb: $(SPARE)/final.odb
	@mkdir -p $(@D) $(METAL_LOGS) $(METAL_REPORTS)
	cp $< $@

$(METAL)/changes.txt: $(ID_SETTINGS) flow/id_values.py
	@mkdir -p $(@D)
	$(ID_VALUES) changes --settings $(ID_SETTINGS) --config $(DESIGN)_spare --to $(DESIGN)_metal --out $@
	cat $@

$(METAL_STAMPS)/patch: $(METAL)/start.odb $(METAL)/changes.txt flow/metal_patch.tcl flow/revb_edit.tcl FORCE
	$(call stamp,)

$(METAL)/patched.odb: $(METAL_STAMPS)/patch
	$(METAL_MAKE) START_DB=$(METAL)/start.odb OUT_DB=$@ CHANGES=$(METAL)/changes.txt NET_LIST=$(METAL_REPORTS)/rerouted_nets.txt \
	    OPEN_LIST=$(METAL_REPORTS)/open_nets.txt $(OPENROAD) -log $(METAL_LOGS)/patch.log flow/metal_patch.tcl

$(METAL_STAMPS)/route: $(METAL)/patched.odb flow/metal_route.tcl flow/metal_finish.tcl flow/revb_edit.tcl FORCE
	$(call stamp,THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER)

# The scratch route and the finish run up to three times. When the router's check of the real
# shapes finds a moved net too close to a held wire, that wire's net is routed with the moved
# ones on the next try, and counts as rerouted.
$(METAL)/final.odb: $(METAL_STAMPS)/route | $(LIBRARIES)
	rm -f $(METAL_REPORTS)/released_nets.txt $(METAL_REPORTS)/markers.txt
	touch $(METAL_REPORTS)/released_nets.txt
	for attempt in 1 2 3; do \
	    $(METAL_MAKE) IN_DEF=$(METAL)/patched.def NET_LIST=$(METAL_REPORTS)/rerouted_nets.txt ROUTES=$(METAL)/routes.txt \
	        REPORTS=$(METAL_REPORTS) RELEASED=$(METAL_REPORTS)/released_nets.txt \
	        $(OPENROAD) -log $(METAL_LOGS)/route_$$attempt.log flow/metal_route.tcl || exit 1; \
	    if $(METAL_MAKE) IN_DB=$(METAL)/patched.odb OUT_DB=$@ ROUTES=$(METAL)/routes.txt NET_LIST=$(METAL_REPORTS)/rerouted_nets.txt \
	        REPORTS=$(METAL_REPORTS) RELEASED=$(METAL_REPORTS)/released_nets.txt MARKERS=$(METAL_REPORTS)/markers.txt \
	        $(OPENROAD) -log $(METAL_LOGS)/finish_$$attempt.log flow/metal_finish.tcl; then break; fi; \
	    [ -s $(METAL_REPORTS)/markers.txt ] && [ $$attempt -lt 3 ] || exit 1; \
	    cat $(METAL_REPORTS)/markers.txt >> $(METAL_REPORTS)/released_nets.txt; \
	done
	grep -h "metal: \(net .* released\|violation\|router check\)" $(METAL_LOGS)/route_*.log $(METAL_LOGS)/finish_*.log
	cp $(SPARE_REPORTS)/scan_chains.txt $(METAL_REPORTS)/scan_chains.txt

# Every net but the moved ones keeps the base's wire exactly; the router may rework none. The
# open nets of the moved straps change cells and have no wire.
$(METAL_REPORTS)/wires.txt: $(METAL)/final.odb checks/eco_wires.py
	cat $(METAL_REPORTS)/rerouted_nets.txt $(METAL_REPORTS)/released_nets.txt $(METAL_REPORTS)/open_nets.txt \
	    > $(METAL_REPORTS)/changed_nets.txt
	python3 checks/eco_wires.py --before $(SPARE)/final.def --after $(METAL)/final.def \
	    --rerouted $(METAL_REPORTS)/changed_nets.txt > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	tail -4 $@

$(METAL)/final.gds: $(METAL)/final.odb
	$(call stream_gds,$(METAL),$(METAL_LOGS))

metal: $(METAL)/final.gds $(METAL_REPORTS)/wires.txt

# RELEASE 1.4 OWN CHECKS
# The release's own checks on the base's and the product's layouts, through make with their
# build folders, copies and IDCODEs, and the strap and spare checks. Spare flops are tied and
# unclocked, in no chain, and the scan and clock checks are told their names.
SPARE_FLOPS = spare_g[0-9]+_flop
STRAP_CONFIG = $(DESIGN)
check-straps: $(BUILD)/final.odb
	@mkdir -p $(CHECK_DIR)
	$(ID_VALUES) straps --settings $(ID_SETTINGS) --config $(STRAP_CONFIG) --out $(CHECK_DIR)/straps.txt
	python3 checks/straps.py --straps $(CHECK_DIR)/straps.txt --lef $(TECH_LEF) $(CELL_LEFS) --netlist $(BUILD)/synth.v
	python3 checks/straps.py --straps $(CHECK_DIR)/straps.txt --lef $(TECH_LEF) $(CELL_LEFS) --netlist $(BUILD)/final.v
	python3 checks/straps.py --straps $(CHECK_DIR)/straps.txt --lef $(TECH_LEF) $(CELL_LEFS) --def $(BUILD)/final.def

check-spares: $(BUILD)/final.odb
	python3 checks/spares.py --def $(BUILD)/final.def --lef $(TECH_LEF) $(CELL_LEFS)

# The spare groups' places for the integration notes, generated from the base's routed DEF and
# committed, with the run named on the command line (make spare-table RUN=name).
spare-table: $(SPARE)/final.odb
	$(if $(RUN),,$(error RUN must name the run whose routed database gave the places))
	python3 checks/spares.py --def $(SPARE)/final.def --lef $(TECH_LEF) $(CELL_LEFS) --table doc/spare_groups.rst --run $(RUN)

ECO_OWN_CHECKS = check-final check-scan-final check-scan-shift check-vectors check-views check-x-rtl check-x check-clocks \
    check-straps check-spares
eco_make = $(MAKE) --no-print-directory BUILD=$(1) CHECK_DIR=$(1)/checks XCHECK=$(1)/src/tests/xcheck/run.py \
    STRAP_CONFIG=$(DESIGN)_$(2) SCAN_CHECK_ARGS='--spare-flops $(SPARE_FLOPS)' CLOCK_CHECK_ARGS='--spare $(SPARE_FLOPS)/CLK' \
    IDCODE=$$($(ID_VALUES) idcode --settings $(ID_SETTINGS) --config $(DESIGN)_$(2) --rtl $(1)/src/rtl/str_jtag_tap.sv)

spare-checks: $(SPARE)/design.json
	status=0; for target in $(ECO_OWN_CHECKS); do \
	    $(call eco_make,$(SPARE),spare) $$target || { echo "FAILED: base $$target"; status=1; }; \
	done; exit $$status

metal-checks: $(METAL)/design.json
	status=0; for target in $(ECO_OWN_CHECKS); do \
	    $(call eco_make,$(METAL),metal) $$target || { echo "FAILED: product $$target"; status=1; }; \
	done; exit $$status

# THE 1,250 MHZ GRADE
# Revision B's sources with the grade's design description and constraints, built by the
# release's stages in its own folder with the settings of flow/grade_1250.mk (make g1250-TARGET,
# for example g1250-place or g1250-finish). The description and constraints are written first, in
# a make of their own, because the stage rules read the description's file list.
G1250 = build/g1250
G1250_MAKE = $(MAKE) --no-print-directory GRADE=1250

ifndef GRADE
g1250-%: $(REVB)/design.json
	$(G1250_MAKE) grade-description
	$(G1250_MAKE) $*
endif

# SIGN-OFF
# signoff judges the layout, and the own checks cover what it does not measure. Every check
# runs even when an earlier one fails.
OWN_CHECKS = check-power-sources check-final check-scan-final check-scan-shift check-vectors check-views check-x-rtl check-x check-clocks

checks:
	status=0; for target in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || { echo "FAILED: $$target"; status=1; }; \
	done; exit $$status

# Every released layout from its sources, in two lines side by side at pinned thread counts (8
# and 7): release 1.1 to GDS and revision B's ECO, then their two sign-off runs and own checks;
# and the 1,250 MHz grade to GDS, then its sign-off run and own checks. The chain order
# comparison, which reads release 1.1's and revision B's views folders, comes last. Each step has
# its log in build/. SIGNOFF_FLAGS, REVB_SIGNOFF_FLAGS and G1250_SIGNOFF_FLAGS go to each
# configuration's sign-off, so that one can record its figures while the others are held to their
# records. Release 1.4's base and metal stages are not part of it (see RELEASE 1.4 above).
SIGNOFF_JOBS = 2
G1250_SIGNOFF_JOBS = 6
ECO_LINE_LOGS = build/signoff_$(DESIGN).log build/signoff_$(DESIGN)_revb.log build/checks.log build/revb_checks.log
GRADE_LINE_LOGS = build/signoff_$(DESIGN)_1250.log build/g1250_checks.log

signoff-eco-line:
	@mkdir -p build
	{ $(MAKE) --no-print-directory $(BUILD)/final.gds && $(MAKE) --no-print-directory revb; } \
	    > build/build_$(DESIGN).log 2>&1 || { tail -40 build/build_$(DESIGN).log; exit 1; }
	status=0; pids=""; \
	for config in "" _revb; do \
	    case "$$config" in \
	        _revb) flags="$(REVB_SIGNOFF_FLAGS)" ;; *) flags="$(SIGNOFF_FLAGS)" ;; \
	    esac; \
	    signoff run signoff/$(DESIGN)$$config.toml -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN)$$config $$flags \
	        > build/signoff_$(DESIGN)$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	$(MAKE) --no-print-directory checks > build/checks.log 2>&1 & pids="$$pids $$!"; \
	$(MAKE) --no-print-directory revb-checks > build/revb_checks.log 2>&1 & pids="$$pids $$!"; \
	for job in $$pids; do wait $$job || status=1; done; exit $$status

signoff-grade-line:
	@mkdir -p build
	$(MAKE) --no-print-directory g1250-finish > build/build_$(DESIGN)_1250.log 2>&1 \
	    || { tail -40 build/build_$(DESIGN)_1250.log; exit 1; }
	status=0; \
	signoff run signoff/$(DESIGN)_1250.toml -j $(G1250_SIGNOFF_JOBS) --out build/signoff/$(DESIGN)_1250 $(G1250_SIGNOFF_FLAGS) \
	    > build/signoff_$(DESIGN)_1250.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory g1250-checks > build/g1250_checks.log 2>&1 & second=$$!; \
	for job in $$first $$second; do wait $$job || status=1; done; exit $$status

signoff:
	@mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory signoff-eco-line > build/eco_line.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory signoff-grade-line > build/grade_line.log 2>&1 & second=$$!; \
	for job in $$first $$second; do wait $$job || status=1; done; \
	for log in build/eco_line.log build/grade_line.log; do echo "=== $$log"; tail -40 $$log; done; \
	for log in $(ECO_LINE_LOGS) $(GRADE_LINE_LOGS); do echo "=== $$log"; cat $$log 2>/dev/null || echo "(no log)"; done; \
	$(MAKE) --no-print-directory check-chain-order || { echo "FAILED: check-chain-order"; status=1; }; \
	exit $$status

clean:
	rm -rf $(BUILD) $(REVB) $(SPARE) $(METAL) $(G1250)

# Revision B's ECO drawn on its routed layout: added cone and delay cells, the removed gates' place
# in release 1.1, and the nets the stage routed or the router reworked.
revb-picture: $(REVB)/final.odb
	klayout -zz -rd def_file=$(REVB)/final.def -rd release_def=$(RELEASE)/final.def \
	    -rd removed_cells=$(REVB_REPORTS)/removed_cells.txt -rd rerouted_nets=$(REVB_REPORTS)/rerouted_nets.txt \
	    -rd reworked_nets=$(REVB_REPORTS)/reworked_nets.txt -rd macro_master=$(MACRO_MASTER) -rd prefix=revb \
	    -rd png_file=runs/revb.png -r flow/revb_picture.py

# The base's ECO drawn the same way, with its spare groups and ID straps.
spare-picture: $(SPARE)/final.odb
	klayout -zz -rd def_file=$(SPARE)/final.def -rd release_def=$(RELEASE)/final.def \
	    -rd removed_cells=$(SPARE_REPORTS)/removed_cells.txt -rd rerouted_nets=$(SPARE_REPORTS)/rerouted_nets.txt \
	    -rd reworked_nets=$(SPARE_REPORTS)/reworked_nets.txt -rd macro_master=$(MACRO_MASTER) -rd prefix=base \
	    -rd png_file=runs/spare.png -r flow/revb_picture.py
