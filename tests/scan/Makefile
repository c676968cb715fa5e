SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
NETLIST ?= $(ROOT)/build/flow/final.v
CHAINS ?= $(ROOT)/build/flow/reports/scan_chains.txt
OUT ?= $(ROOT)/build/scan_check/shift
MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Each run feeds random data to half the chains and zeros to the rest. The two runs go in
# parallel, because switching activity sets the run time.
HALVES = 00ff ff00
TIME_LIMIT = 600

.PHONY: shift clean

shift:
	@mkdir -p $(OUT) && rm -f $(OUT)/shift_*.log $(OUT)/shift.vvp
	python3 $(ROOT)/tests/scan/prepare_shift.py --netlist $(NETLIST) --chains $(CHAINS) --models $(MODELS) --out $(OUT)
	iverilog -g2012 -o $(OUT)/shift.vvp -s scan_shift_tb $(ROOT)/tests/scan/scan_shift_tb.sv $(OUT)/netlist.v \
	    -f $(OUT)/sources.f > $(OUT)/compile.log 2>&1 || { cat $(OUT)/compile.log; echo "SCAN SHIFT FAIL: compile"; exit 1; }
	for mask in $(HALVES); do \
	    { timeout $(TIME_LIMIT) vvp -n $(OUT)/shift.vvp +chains=$(OUT)/chains.txt +active=$$mask > $(OUT)/shift_$$mask.log 2>&1 \
	        || echo "SCAN SHIFT FAIL: vvp ended with status $$?" >> $(OUT)/shift_$$mask.log; } & \
	done; wait
	@status=0; for mask in $(HALVES); do \
	    cat $(OUT)/shift_$$mask.log; grep -q "^SCAN SHIFT PASS" $(OUT)/shift_$$mask.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "SCAN SHIFT PASS: every chain"; else echo "SCAN SHIFT FAIL"; fi; \
	exit $$status

clean:
	rm -rf $(OUT)
