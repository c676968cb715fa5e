SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
VERILATOR ?= verilator
BUILD     ?= $(ROOT)/build/bist_status
MBIST_RTL ?= $(ROOT)/rtl/str_mbist.sv

MODELS := $(ROOT)/tests/mbist/fakeram7_64x21_model.sv $(ROOT)/tests/mbist/clock_gate_cell_model.sv
RTL    := $(addprefix $(ROOT)/rtl/, \
            str_sync.sv str_clock_gate.sv str_sample_in.sv str_prefilter.sv str_squarer.sv \
            str_correlator.sv str_phase_estimator.sv str_sram_64x21.sv str_sample_buffer.sv \
            str_sample_window.sv str_timing_accumulator.sv str_coeff_table.sv str_interpolator.sv \
            str_symbol_out.sv) \
          $(MBIST_RTL) \
          $(addprefix $(ROOT)/rtl/, str_apb_regs.sv str_jtag_tap.sv sorrento_str.sv)

# wall-clock seconds before a run counts as hung
TIME_LIMIT = 120

.PHONY: test clean

# The simulation is built again on every run, so that a change of MBIST_RTL takes effect.
# Icarus cannot build the top (concurrent assertions, unpacked array parameters), so this is Verilator.
test:
	@mkdir -p $(BUILD) && rm -rf $(BUILD)/obj $(BUILD)/build.log $(BUILD)/run.log
	@echo "bist_status: $(MBIST_RTL)"
	@$(VERILATOR) --binary --timing --no-sched-zero-delay --top-module bist_status_tb -Mdir $(BUILD)/obj \
	    -o Vbist_status_tb $(ROOT)/tests/bist_status/bist_status_tb.sv $(MODELS) $(RTL) > $(BUILD)/build.log 2>&1 \
	    || { cat $(BUILD)/build.log; echo "BIST STATUS RESET FAIL: build"; exit 1; }
	@timeout $(TIME_LIMIT) $(BUILD)/obj/Vbist_status_tb > $(BUILD)/run.log 2>&1 \
	    || echo "BIST STATUS RESET FAIL: simulation ended with status $$?" >> $(BUILD)/run.log
	@cat $(BUILD)/run.log
	@grep -q '^BIST STATUS RESET PASS' $(BUILD)/run.log

clean:
	rm -rf $(BUILD)
