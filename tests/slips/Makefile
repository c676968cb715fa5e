SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
IVERILOG ?= iverilog
VVP      ?= vvp
BUILD    ?= $(ROOT)/build/slips
APB_RTL  ?= $(ROOT)/rtl/str_apb_regs.sv

MODELS := $(ROOT)/tests/slips/sync_wire_model.sv $(ROOT)/tests/mbist/clock_gate_cell_model.sv
RTL    := $(APB_RTL) $(ROOT)/rtl/str_clock_gate.sv $(BUILD)/str_sync_core.sv

# seed, starting pclk phase in ns, and whether synchronizers may take a change one edge late
RUNS := +seed=1,+pclk_phase=1.3 \
        +seed=2,+pclk_phase=3.85,+late_capture=1 \
        +seed=3,+pclk_phase=0.2,+late_capture=1

.PHONY: test clean

# The simulation is built again on every run, so that a change of APB_RTL takes effect.
test:
	@mkdir -p $(BUILD) && rm -f $(BUILD)/slips.vvp $(BUILD)/run_*.log
	@sed 's/^module str_sync #/module str_sync_core #/' $(ROOT)/rtl/str_sync.sv > $(BUILD)/str_sync_core.sv
	@grep -q '^module str_sync_core #' $(BUILD)/str_sync_core.sv \
	    || { echo "SLIPS CROSSING FAIL: no str_sync module to rename in rtl/str_sync.sv"; exit 1; }
	@echo "slips: $(APB_RTL)"
	@$(IVERILOG) -g2012 -o $(BUILD)/slips.vvp -s slips_tb $(ROOT)/tests/slips/slips_tb.sv $(MODELS) $(RTL) \
	    > $(BUILD)/compile.log 2>&1 || { cat $(BUILD)/compile.log; echo "SLIPS CROSSING FAIL: compile"; exit 1; }
	@status=0; index=0; for run in $(RUNS); do \
	    index=$$((index + 1)); \
	    $(VVP) -n $(BUILD)/slips.vvp $$(echo $$run | tr ',' ' ') > $(BUILD)/run_$$index.log 2>&1 \
	        || echo "SLIPS CROSSING FAIL: vvp ended with status $$?" >> $(BUILD)/run_$$index.log; \
	    cat $(BUILD)/run_$$index.log; \
	    grep -q '^SLIPS CROSSING PASS' $(BUILD)/run_$$index.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "SLIPS CROSSING PASS: every run"; else echo "SLIPS CROSSING FAIL"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)
