# Whole-frame run of the testbench, outside sign-off
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/long
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PERIOD_NS := 9.0909
SEED ?= 1

# Start state of the design: 0 zeros, 1 ones, 2 random from SEED
START ?= 0

# Sources as design.json lists them
RTL := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MODELS := $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
          tests/long/clock_gate_cell.v

.PHONY: test-long clean

test-long: $(BUILD)/sim
	cd $(ROOT) && $(BUILD)/sim +verilator+rand+reset+$(START) +verilator+seed+$(SEED) +test=long +period_ns=$(PERIOD_NS) | tee $(BUILD)/long.log
	! grep -q "BENCH FAIL" $(BUILD)/long.log
	grep -v '^- ' $(BUILD)/long.log | tail -n 1 | grep -qx "BENCH PASS"

$(BUILD)/sim: $(addprefix $(ROOT)/,$(RTL) $(BENCH)) $(ROOT)/tests/long/clock_gate_cell.v
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
		--x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups 4 \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--timescale 1ns/1ps -DFUNCTIONAL --top-module pahrump_warp_tb -Itb \
		--Mdir $(BUILD) -o sim $(MODELS) $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD)
