# Implementation flow: ORFS synthesis, then our own stages, each restartable from the last .odb
#   make -f flow/flow.mk place THREADS=8 FLOW_BUILD=build/flow_trial

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow

THREADS ?= 4
FLOW_BUILD ?= build/flow
export FLOW_BUILD := $(abspath $(FLOW_BUILD))
export FLOW_DIR
export THREADS

include $(FLOW_DIR)/config.mk
export FLOW_SDC ?= $(SDC_FILE)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Global placement target density (the starting utilization is 56%)
export PLACE_DENSITY ?= 0.60

ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
OPENROAD := openroad -no_init -exit -threads $(THREADS)

.PHONY: synth floorplan pdn place check-floorplan check-floorplan-bad clean-flow

synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb

# Synthesis
$(FLOW_BUILD)/synth.odb: $(VERILOG_FILES) $(PROJECT_ROOT)/design.json $(FLOW_DIR)/config.mk
	@mkdir -p $(FLOW_BUILD)
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
	    VERILOG_FILES="$(VERILOG_FILES)" synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Own stages
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.odb $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/load.tcl $(FLOW_SDC)
	$(OPENROAD) -log $(FLOW_BUILD)/floorplan.log $(FLOW_DIR)/floorplan.tcl

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_DIR)/pdn.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/pdn.log $(FLOW_DIR)/pdn.tcl

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/pdn.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl $(FLOW_SDC)
	$(OPENROAD) -log $(FLOW_BUILD)/place.log $(FLOW_DIR)/place.tcl
	klayout -b -r $(FLOW_DIR)/layout_image.py -rd layout_def=$(FLOW_BUILD)/place.def \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	    -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$(FLOW_BUILD)/placed.png

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_BUILD)/place.odb
	FLOORPLAN_ODB=$(FLOW_BUILD)/place.odb FLOW_SETTINGS=$(FLOW_DIR)/config.mk \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# The same check on a copy with bank 0 flipped must fail, and name the bank.
check-floorplan-bad: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOW_BUILD)/bad
	FLOORPLAN_ODB=$(FLOW_BUILD)/place.odb BAD_ODB=$(FLOW_BUILD)/bad/place.odb $(OPENROAD) $(FLOW_DIR)/flip_bank.tcl
	@if FLOORPLAN_ODB=$(FLOW_BUILD)/bad/place.odb FLOW_SETTINGS=$(FLOW_DIR)/config.mk \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(FLOW_BUILD)/bad/check.log 2>&1; then \
	    echo "check_floorplan passed a flipped bank 0"; exit 1; fi
	@grep "MISS.*u_bank0.u_macro is MX" $(FLOW_BUILD)/bad/check.log
	@echo "check_floorplan failed on the flipped bank, as it must"

clean-flow:
	rm -rf $(FLOW_BUILD)
