# Sources of the registers' clock skew, and the hold and delay cells, included from the Makefile

# Inputs of a revision
# The defaults follow REVISION (views.mk): its final database, its sign-off run's record, whose
# clk skew and mean latency the report must meet to 1 ps when the record lists this database (a
# record of another build is named and left out), and the flow's earlier databases for the stage
# that made each hold cell. Without SKEW_SPEFS the report extracts the database itself into
# SKEW_WORK as flow/extract.tcl does; sign-off's own SPEFs give the same figures:
#   SKEW_SPEFS="slow build/signoff/pahrump_warp/parasitics/slow_1p08V_125C.spef fast build/signoff/pahrump_warp/parasitics/fast_1p32V_m40C.spef"
# The databases are no prerequisites, so that the report never starts the flow. A missing one
# fails in the report itself.
# views.mk names the 115 MHz folder before eco.mk is read, so an ECO_BUILD given alone (on the
# command line or in the environment) would leave VIEWS_BUILD at build/flow_115; it is taken here.
skew_eco_build = $(and $(filter 115,$(REVISION)),$(filter command line environment,$(origin ECO_BUILD)),$(if $(filter command line environment,$(origin VIEWS_BUILD)),,1))
SKEW_BUILD ?= $(if $(skew_eco_build),$(ECO_BUILD),$(VIEWS_BUILD))
SKEW_ODB ?= $(if $(skew_eco_build),$(ECO_BUILD)/6_final.odb,$(FINAL_ODB))
SKEW_SPEFS ?=
SKEW_WORK ?= $(SKEW_BUILD)/skew_sources
SKEW_REPORT ?= $(if $(skew_eco_build),$(ECO_BUILD)/reports,$(REPORTS_DIR))/skew_sources.rpt
SKEW_SIGNOFF ?= build/signoff/$(VIEWS_LEVEL)
SKEW_SIGNOFF_JSON ?= $(wildcard $(SKEW_SIGNOFF)/report.json)
# Hold repair runs in the clock tree and global route stages and in every ECO round: the 110 MHz
# closure round leaves route_eco.odb, and the 115 MHz round starts from the 110 MHz final database.
skew_stage = $(if $(wildcard $(2)),$(1) $(2))
SKEW_STAGES ?= $(call skew_stage,cts,$(FLOW_BUILD)/cts.odb) $(call skew_stage,grt,$(FLOW_BUILD)/grt.odb) \
    $(call skew_stage,closure,$(FLOW_BUILD)/route_eco.odb) \
    $(if $(filter 115,$(REVISION)),$(call skew_stage,final_110,$(FLOW_BUILD)/6_final.odb))
SKEW_BAD ?= $(FLOW_BUILD)/bad

skew_report = SKEW_ODB=$(1) SKEW_SPEFS="$(2)" SKEW_WORK=$(3) SKEW_SIGNOFF_JSON="$(4)" SKEW_STAGES="$(5)" \
    SKEW_LABEL=$(REVISION) PERIOD=$(VIEWS_PERIOD) REPORT=$(6) $(OPENROAD) $(PROJECT_ROOT)/scripts/report_skew_sources.tcl

.PHONY: report-skew-sources report-skew-sources-bad

report-skew-sources:
	@mkdir -p $(dir $(SKEW_REPORT))
	$(call skew_report,$(SKEW_ODB),$(SKEW_SPEFS),$(SKEW_WORK),$(SKEW_SIGNOFF_JSON),$(SKEW_STAGES),$(SKEW_REPORT))

# Three bad inputs must fail: the placed database, which has no clock tree; SPEF files that are
# not there; and a valid SPEF with no wire of the tree (the clock port's net alone, without its
# load), such as one written for another database.
report-skew-sources-bad:
	@mkdir -p $(SKEW_BAD)
	@if $(call skew_report,$(FLOW_BUILD)/place.odb,,$(SKEW_BAD)/skew_place,,,$(SKEW_BAD)/skew_place.rpt) \
	    > $(SKEW_BAD)/skew_place.log 2>&1; then \
	    echo "report_skew_sources passed a database without a clock tree"; exit 1; fi
	@grep "FAIL  clk: .* registers have no clock buffer" $(SKEW_BAD)/skew_place.log
	@grep "FAIL  reg_clk: .* registers have no clock buffer" $(SKEW_BAD)/skew_place.log
	@rm -f $(SKEW_BAD)/skew_missing_slow.spef $(SKEW_BAD)/skew_missing_fast.spef
	@if $(call skew_report,$(SKEW_ODB),slow $(SKEW_BAD)/skew_missing_slow.spef fast $(SKEW_BAD)/skew_missing_fast.spef,,,,) \
	    > $(SKEW_BAD)/skew_missing.log 2>&1; then \
	    echo "report_skew_sources passed a missing SPEF"; exit 1; fi
	@grep "FAIL  the slow SPEF .* is not readable" $(SKEW_BAD)/skew_missing.log
	@printf '%s\n' '*SPEF "ieee 1481-1999"' '*DESIGN "$(DESIGN_NAME)"' '*DATE ""' '*VENDOR ""' '*PROGRAM ""' '*VERSION ""' \
	    '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER []' \
	    '*T_UNIT 1 NS' '*C_UNIT 1 PF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '' '*PORTS' 'clk I' '' \
	    '*D_NET clk 0.001' '*CONN' '*P clk I' '*CAP' '1 clk 0.001' '*END' > $(SKEW_BAD)/skew_clock_port.spef
	@if $(call skew_report,$(SKEW_ODB),slow $(SKEW_BAD)/skew_clock_port.spef fast $(SKEW_BAD)/skew_clock_port.spef,,,,) \
	    > $(SKEW_BAD)/skew_clock_port.log 2>&1; then \
	    echo "report_skew_sources passed a SPEF without the clock tree's nets"; exit 1; fi
	@grep "FAIL  the slow parasitics leave .* clock nets without wire" $(SKEW_BAD)/skew_clock_port.log
	@echo "report_skew_sources failed on the placed database, a missing SPEF and a SPEF without the tree, as it must"
