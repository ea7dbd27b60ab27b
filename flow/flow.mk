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

.PHONY: synth floorplan pdn place cts grt route final check-floorplan check-floorplan-bad fill-image spare-image spare-plan clean-flow

synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
final: $(FLOW_BUILD)/6_final.gds

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates, so a new checkout
# beside an old build folder redoes only what changed. Each stamp holds a hash of the stage's
# scripts and settings and of the stamp of the stage before it.
STAMPS := $(FLOW_BUILD)/stamps
define stamp
	@mkdir -p $(STAMPS)
	@sum=$$( (echo "$(2)"; cat $(3)) | sha1sum | cut -c1-40); \
	if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$$sum" ]; then echo $$sum > $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth: FORCE
	$(call stamp,$@,$(PERIOD) $(ABC_AREA),$(VERILOG_FILES) $(PROJECT_ROOT)/design.json $(FLOW_DIR)/config.mk)
# The netlist is hashed without its source attributes, which move with every edit of the RTL,
# so a change that synthesis drops (an assertion, a comment) does not start the layout again.
$(STAMPS)/floorplan: $(FLOW_BUILD)/synth.odb FORCE
	@sed '/^ *(\*.*\*) *$$/d' $(FLOW_BUILD)/1_synth.v | sha1sum > $(FLOW_BUILD)/1_synth.sha
	$(call stamp,$@,,$(FLOW_BUILD)/1_synth.sha $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/spares.tcl \
	    $(FLOW_DIR)/spare_groups.txt $(FLOW_DIR)/load.tcl $(FLOW_DIR)/rc.tcl $(FLOW_SDC))
$(STAMPS)/pdn: $(STAMPS)/floorplan FORCE
	$(call stamp,$@,,$< $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/spares.tcl)
$(STAMPS)/place: $(STAMPS)/pdn FORCE
	$(call stamp,$@,$(PLACE_DENSITY),$< $(FLOW_DIR)/place.tcl $(FLOW_DIR)/layout_image.py)
$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call stamp,$@,,$< $(FLOW_DIR)/cts.tcl)
$(STAMPS)/grt: $(STAMPS)/cts FORCE
	$(call stamp,$@,,$< $(FLOW_DIR)/grt.tcl)
$(STAMPS)/route: $(STAMPS)/grt FORCE
	$(call stamp,$@,,$< $(FLOW_DIR)/route.tcl)
$(STAMPS)/final: $(STAMPS)/route FORCE
	$(call stamp,$@,,$< $(FLOW_DIR)/final.tcl $(FLOW_DIR)/extract.tcl)
# The GDS step of either revision follows the fill's own scripts and settings.
$(STAMPS)/gds: FORCE
	$(call stamp,$@,$(FILL_PERIOD) $(FILL_SLACK),$(FLOW_DIR)/fill.py $(FLOW_DIR)/fill_guard.py \
	    $(FLOW_DIR)/fill_nets.tcl $(FLOW_DIR)/load.tcl $(FLOW_DIR)/rc.tcl $(FLOW_DIR)/extract.tcl $(FLOW_SDC))

# Synthesis
$(FLOW_BUILD)/synth.odb: $(STAMPS)/synth
	@mkdir -p $(FLOW_BUILD)
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
	    VERILOG_FILES="$(VERILOG_FILES)" synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Places of the spare groups, from a floorplan's rows and SRAMs (the spares already in it are
# ignored). The result is committed as flow/spare_groups.txt.
SPARE_FLOORPLAN ?= $(FLOW_BUILD)/floorplan.odb
spare-plan:
	SPARE_FLOORPLAN=$(SPARE_FLOORPLAN) SPARE_PLAN=$(FLOW_DIR)/spare_groups.txt \
	    openroad -python -exit $(FLOW_DIR)/spare_plan.py

# Own stages
$(FLOW_BUILD)/floorplan.odb: $(STAMPS)/floorplan | $(FLOW_BUILD)/synth.odb
	$(OPENROAD) -log $(FLOW_BUILD)/floorplan.log $(FLOW_DIR)/floorplan.tcl

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb $(STAMPS)/pdn
	$(OPENROAD) -log $(FLOW_BUILD)/pdn.log $(FLOW_DIR)/pdn.tcl

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/pdn.odb $(STAMPS)/place
	$(OPENROAD) -log $(FLOW_BUILD)/place.log $(FLOW_DIR)/place.tcl
	klayout -b -r $(FLOW_DIR)/layout_image.py -rd layout_def=$(FLOW_BUILD)/place.def \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	    -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$(FLOW_BUILD)/placed.png

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(STAMPS)/cts
	$(OPENROAD) -log $(FLOW_BUILD)/cts.log $(FLOW_DIR)/cts.tcl

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/cts.odb $(STAMPS)/grt
	$(OPENROAD) -log $(FLOW_BUILD)/grt.log $(FLOW_DIR)/grt.tcl

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/grt.odb $(STAMPS)/route
	$(OPENROAD) -log $(FLOW_BUILD)/route.log $(FLOW_DIR)/route.tcl

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/route_eco.odb $(STAMPS)/final
	$(OPENROAD) -log $(FLOW_BUILD)/final.log $(FLOW_DIR)/final.tcl

# GDS from the final DEF, with the cells' and SRAMs' layouts merged in by KLayout, then filled.
# The layer file names its LEFs relative to the DEF's folder, so it is made beside the DEF.
# Fill goes into the GDS alone, so every database, the 115 MHz round's start included, stays
# unfilled.
# Data nets with less than FILL_SLACK ns at the 115 MHz period keep a wider distance from fill
# (2 um, and 6 um on Metal4 and Metal5), in both revisions. At 0.5 ns the guarded nets took
# Metal2 to 33.96%, under its 35% minimum.
FILL_PERIOD ?= 8.6957
FILL_SLACK ?= 0.3
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(STAMPS)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(FLOW_BUILD)/klayout.lyt --reference-dir $(FLOW_BUILD) \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_BUILD)/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)" -rd seal_file="" \
	    -rd out_file=$(FLOW_BUILD)/6_final_unfilled.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/gds.log 2>&1 || { tail $(FLOW_BUILD)/gds.log; exit 1; }
	@mkdir -p $(FLOW_BUILD)/fill $(FLOW_BUILD)/reports
	NETS_ODB=$< NETS_DIR=$(FLOW_BUILD)/fill NETS_OUT=$(FLOW_BUILD)/fill/nets.txt FILL_PERIOD=$(FILL_PERIOD) \
	    FILL_SLACK=$(FILL_SLACK) $(OPENROAD) -log $(FLOW_BUILD)/fill/nets.log $(FLOW_DIR)/fill_nets.tcl > /dev/null
	GUARD_ODB=$< GUARD_OUT=$(FLOW_BUILD)/fill/guard.txt GUARD_NETS=$(FLOW_BUILD)/fill/nets.txt \
	    openroad -python -exit $(FLOW_DIR)/fill_guard.py > $(FLOW_BUILD)/fill/fill.log 2>&1 || { tail $(FLOW_BUILD)/fill/fill.log; exit 1; }
	klayout -b -r $(FLOW_DIR)/fill.py -rd in_gds=$(FLOW_BUILD)/6_final_unfilled.gds -rd out_gds=$@.tmp \
	    -rd guard=$(FLOW_BUILD)/fill/guard.txt -rd report=$(FLOW_BUILD)/reports/fill.rpt \
	    >> $(FLOW_BUILD)/fill/fill.log 2>&1 || { tail $(FLOW_BUILD)/fill/fill.log; exit 1; }
	rm -f $(FLOW_BUILD)/fill/slow.spef $(FLOW_BUILD)/fill/fast.spef
	mv $@.tmp $@
	klayout -b -r $(FLOW_DIR)/layout_image.py -rd layout_def=$(FLOW_BUILD)/6_final.def \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	    -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$(FLOW_BUILD)/routed.png

# Picture of one window of the filled 110 MHz GDS on one layer: wires, fill, and the clock and
# slow-path wires that the fill keeps its wider distance from. It reads the GDS step's output
# as it is and builds nothing.
FILL_IMAGE_LAYER ?= Metal4
FILL_IMAGE_WINDOW ?= 900 700 1100 850
fill-image:
	klayout -b -r $(FLOW_DIR)/fill_image.py -rd gds=$(FLOW_BUILD)/6_final.gds \
	    -rd guard=$(FLOW_BUILD)/fill/guard.txt -rd layer=$(FILL_IMAGE_LAYER) \
	    -rd window="$(FILL_IMAGE_WINDOW)" -rd png=$(FLOW_BUILD)/filled_$(FILL_IMAGE_LAYER).png

# Picture of the spare-cell groups over the final 110 MHz layout
spare-image:
	klayout -b -r $(FLOW_DIR)/spare_image.py -rd layout_def=$(FLOW_BUILD)/6_final.def \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	    -rd groups=$(FLOW_DIR)/spare_groups.txt -rd png=$(FLOW_BUILD)/spares.png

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

# A script of one's own in the flow's environment, to inspect a stage's database
run-script:
	$(OPENROAD) $(SCRIPT)

include $(FLOW_DIR)/views.mk
include $(PROJECT_ROOT)/eco/eco.mk
