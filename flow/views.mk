# Hand-off views and the block's own measurement reports, included from flow.mk

# Revision
# 110 is the flow's own database, 115 the ECO round's in build/flow_115 (eco/eco.mk), and each gets
# its own views folder: make views REVISION=115. The folder is named here, because eco.mk is read
# after this file and a rule's targets are expanded as it is read.
REVISION ?= 110
ifeq ($(REVISION),110)
VIEWS_BUILD ?= $(FLOW_BUILD)
VIEWS_PERIOD = $(PERIOD)
VIEWS_LEVEL = $(DESIGN_NAME)
else ifeq ($(REVISION),115)
VIEWS_BUILD ?= $(abspath build/flow_115)
VIEWS_PERIOD = $(ECO_PERIOD)
VIEWS_LEVEL = $(DESIGN_NAME)_115
else
$(error views: REVISION is '$(REVISION)', expected 110 or 115)
endif

FINAL_ODB ?= $(VIEWS_BUILD)/6_final.odb
FINAL_GDS ?= $(VIEWS_BUILD)/6_final.gds
VIEWS_DIR ?= $(VIEWS_BUILD)/views
REPORTS_DIR = $(VIEWS_BUILD)/reports

# Parasitics of the corner views: extract, or placement for a database that is not routed yet
export VIEWS_PARASITICS ?= extract

# Corners
# The typical corner is written when the kit has typical libraries for every cell and SRAM.
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
VIEW_CORNERS = slow fast $(if $(filter-out $(wildcard $(TYP_LIBS)),$(TYP_LIBS)),,typ)
slow_LIBS = $(SLOW_LIBS)
fast_LIBS = $(FAST_LIBS)
typ_LIBS = $(TYP_LIBS)

# Modes
VIEW_MODES = func shift
func_SDC = $(FLOW_SDC)
shift_SDC = $(PROJECT_ROOT)/constraints/shift.sdc

VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .lef .v _spares.txt) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)

.PHONY: views report-utilization report-utilization-bad report-clocks report-clocks-bad report-density report-density-bad

views: $(VIEWS)

# Views
$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_spares.txt &: $(FINAL_ODB) $(FLOW_DIR)/views.tcl
	@mkdir -p $(VIEWS_BUILD)
	VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER= VIEWS_MODE= \
	    $(OPENROAD) -log $(VIEWS_BUILD)/views.log $(FLOW_DIR)/views.tcl

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(FINAL_ODB) $(FLOW_DIR)/views.tcl $(FLOW_SDC) $(shift_SDC)
	@mkdir -p $(VIEWS_BUILD)
	VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER= VIEWS_MODE=$* VIEWS_SDC="$($*_SDC)" \
	    PERIOD=$(VIEWS_PERIOD) $(OPENROAD) -log $(VIEWS_BUILD)/views_$*.log $(FLOW_DIR)/views.tcl

# Each corner in a session of its own (see views.tcl)
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(FINAL_ODB) $(FLOW_DIR)/views.tcl $(FLOW_SDC)
	@mkdir -p $(VIEWS_BUILD)
	VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* VIEWS_MODE= VIEWS_LIBS="$($*_LIBS)" \
	    VIEWS_LIBRARY=$(VIEWS_LEVEL)_$* PERIOD=$(VIEWS_PERIOD) \
	    $(OPENROAD) -log $(VIEWS_BUILD)/views_$*.log $(FLOW_DIR)/views.tcl

# Utilization at the floorplan, against the starting target, and of the final database
report-utilization: $(FLOW_BUILD)/floorplan.odb $(FINAL_ODB)
	@mkdir -p $(REPORTS_DIR)
	UTILIZATION_ODB=$(FLOW_BUILD)/floorplan.odb UTILIZATION_STAGE=floorplan REPORT=$(REPORTS_DIR)/utilization_floorplan.rpt \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/report_utilization.tcl
	UTILIZATION_ODB=$(FINAL_ODB) UTILIZATION_STAGE=final REPORT=$(REPORTS_DIR)/utilization_final.rpt \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/report_utilization.tcl

# The floorplan with its core cut to 85% of its height must fail on the outline.
report-utilization-bad: $(FLOW_BUILD)/floorplan.odb
	@mkdir -p $(FLOW_BUILD)/bad
	rm -f $(FLOW_BUILD)/bad/floorplan_core.odb
	printf '%s\n' 'read_db $(FLOW_BUILD)/floorplan.odb' 'set block [ord::get_db_block]' 'set core [$$block getCoreArea]' \
	    '$$core set_yhi [expr {[$$core yMin] + 85 * [$$core dy] / 100}]' '$$block setCoreArea $$core' \
	    'write_db $(FLOW_BUILD)/bad/floorplan_core.odb' | $(OPENROAD)
	@if UTILIZATION_ODB=$(FLOW_BUILD)/bad/floorplan_core.odb UTILIZATION_STAGE=floorplan \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/report_utilization.tcl > $(FLOW_BUILD)/bad/utilization.log 2>&1; then \
	    echo "report_utilization passed a core cut to 85% of its height"; exit 1; fi
	@grep "FAIL  aspect ratio" $(FLOW_BUILD)/bad/utilization.log
	@grep "FAIL  starting utilization" $(FLOW_BUILD)/bad/utilization.log
	@echo "report_utilization failed on the changed core, as it must"

# Clock latency at the registers and the SRAM clock pins. With CLOCK_SPEFS="slow FILE fast FILE"
# the report reads those parasitics in place of the placement estimate.
report-clocks: $(FINAL_ODB)
	@mkdir -p $(REPORTS_DIR)
	CLOCKS_ODB=$(FINAL_ODB) CLOCK_SPEFS="$(CLOCK_SPEFS)" REPORT=$(REPORTS_DIR)/clocks.rpt \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/report_clocks.tcl

# The placed database has no clock tree, so the report must fail on both clocks.
report-clocks-bad: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOW_BUILD)/bad
	@if CLOCKS_ODB=$(FLOW_BUILD)/place.odb $(OPENROAD) $(PROJECT_ROOT)/scripts/report_clocks.tcl \
	    > $(FLOW_BUILD)/bad/clocks.log 2>&1; then \
	    echo "report_clocks passed a database without a clock tree"; exit 1; fi
	@grep "FAIL  clk: .* registers have no clock buffer" $(FLOW_BUILD)/bad/clocks.log
	@grep "FAIL  reg_clk: .* registers have no clock buffer" $(FLOW_BUILD)/bad/clocks.log
	@echo "report_clocks failed on the placed database, as it must"

# Layer densities of the final GDS by the kit's density deck
# The report fails on any marker of a layer that the block owns. The same deck on the GDS before
# fill must fail.
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
DENSITY_GDS ?= $(FINAL_GDS)
DENSITY_DIR ?= $(REPORTS_DIR)/density
report-density: $(DENSITY_GDS)
	@mkdir -p $(DENSITY_DIR)
	klayout -b -r $(DENSITY_DECK) -rd input=$(DENSITY_GDS) -rd topcell=$(DESIGN_NAME) \
	    -rd report=$(DENSITY_DIR)/density.lyrdb -rd log=$(DENSITY_DIR)/density.log \
	    -rd threads=$(THREADS) > $(DENSITY_DIR)/run.log 2>&1
	python3 $(PROJECT_ROOT)/scripts/report_density.py $(DENSITY_DIR)/run.log \
	    $(DENSITY_DIR)/density.lyrdb > $(DENSITY_DIR).rpt || { cat $(DENSITY_DIR).rpt; exit 1; }
	cat $(DENSITY_DIR).rpt

report-density-bad: $(FINAL_GDS)
	@if $(MAKE) -f $(FLOW_DIR)/flow.mk report-density REVISION=$(REVISION) \
	    DENSITY_GDS=$(VIEWS_BUILD)/6_final_unfilled.gds DENSITY_DIR=$(REPORTS_DIR)/density_unfilled \
	    > $(REPORTS_DIR)/density_unfilled.log 2>&1; then \
	    echo "report_density passed the GDS without fill"; exit 1; fi
	@grep "DENSITY FAIL .* markers on the block's layers" $(REPORTS_DIR)/density_unfilled.rpt
	@echo "report_density failed on the GDS without fill, as it must"
