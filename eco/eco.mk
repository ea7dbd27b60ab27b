# Timing ECO rounds on routed databases, included from flow/flow.mk

ECO_DIR := $(PROJECT_ROOT)/eco
ECO_SCRIPTS := $(ECO_DIR)/eco_round.tcl $(ECO_DIR)/eco_measure.tcl $(ECO_DIR)/eco_wires.tcl \
    $(ECO_DIR)/eco_route.tcl $(ECO_DIR)/eco_free.tcl \
    $(ECO_DIR)/eco_record.py $(FLOW_DIR)/load.tcl $(FLOW_DIR)/rc.tcl $(FLOW_DIR)/extract.tcl $(FLOW_SDC)

# One round: folder, period, start, output, label and the round's own edits (none if empty)
eco_round = FLOW_BUILD=$(1) PERIOD=$(2) ECO_START=$(3) ECO_OUT=$(4) ECO_LABEL=$(5) ECO_EDITS=$(6) \
    $(OPENROAD) -log $(1)/$(5).log $(ECO_DIR)/eco_round.tcl

.PHONY: eco-closure eco-115 eco-check-bad

# 110 MHz closure round
# It takes the routed database of the route stage and leaves route_eco.odb for the final stage.
# Its edits (closure_edits.tcl) mend the clock edges, port-register skew and SRAM pins that the
# routed tree and repair left; the 115 MHz rounds have none and keep every clock net.
# ECO_FREE_CLOCKS=1 lets this round alone route again a held clock net that a violation names
# (eco_route.tcl).
eco-closure: $(FLOW_BUILD)/route_eco.odb

# Like the flow's stages, the rounds follow the content of their scripts and settings (the
# content stamps of flow/flow.mk), not their dates.
$(STAMPS)/closure: $(STAMPS)/route FORCE
	$(call stamp,$@,$(PERIOD) free=1,$< $(ECO_SCRIPTS) $(ECO_DIR)/closure_edits.tcl)

$(FLOW_BUILD)/route_eco.odb: $(FLOW_BUILD)/route.odb $(STAMPS)/closure
	@mkdir -p $(FLOW_BUILD)/reports
	ECO_FREE_CLOCKS=1 $(call eco_round,$(FLOW_BUILD),$(PERIOD),$<,$@,closure,$(ECO_DIR)/closure_edits.tcl)

# 115 MHz revision
# Rounds of the same stage on the final 110 MHz database. Each round's result stands as
# 6_final.odb while sign-off's equivalence and frozen checks read it, each into its own folder.
ECO_BUILD ?= $(abspath build/flow_115)
ECO_PERIOD := 8.6957
# The round repairs against a period 0.15 ns inside the 115 MHz one, because its estimate of the
# nets it adds reads about 0.12 ns better than their extraction. A second round on a round's
# result stops in repair_design (RSZ-0074, no tree from the global routes of a rerouted net).
ECO_REPAIR_PERIOD ?= 8.5457
ECO_ROUNDS ?= 1
ECO_SIGNOFF_CONFIG ?= signoff/pahrump_warp_115.toml
ECO_SIGNOFF ?= build/signoff
ECO_SIGNOFF_JOBS ?= 4

eco_start = $(if $(filter 1,$(1)),$(FLOW_BUILD)/6_final.odb,$(ECO_BUILD)/round$(shell expr $(1) - 1).odb)
ECO_STAMPS := $(ECO_BUILD)/stamps
eco_stamp_before = $(if $(filter 1,$(1)),$(STAMPS)/final $(STAMPS)/closure,$(ECO_STAMPS)/round$(shell expr $(1) - 1))

define eco_115_round
$(ECO_STAMPS)/round$(1): $(call eco_stamp_before,$(1)) FORCE
	@mkdir -p $(ECO_STAMPS)
	$$(call stamp,$$@,$(ECO_REPAIR_PERIOD) free=0,$(call eco_stamp_before,$(1)) $(ECO_SCRIPTS))

$(ECO_BUILD)/round$(1).odb: $(call eco_start,$(1)) $(ECO_STAMPS)/round$(1)
	@mkdir -p $(ECO_BUILD)/reports
	ECO_FREE_CLOCKS=0 $(call eco_round,$(ECO_BUILD),$(ECO_REPAIR_PERIOD),$(call eco_start,$(1)),$$@,round$(1))
	cp $(ECO_BUILD)/round$(1).odb $(ECO_BUILD)/6_final.odb
	cp $(ECO_BUILD)/round$(1).def $(ECO_BUILD)/6_final.def
	cp $(ECO_BUILD)/round$(1).v $(ECO_BUILD)/6_final.v
	cd $(PROJECT_ROOT) && signoff run $(ECO_SIGNOFF_CONFIG) --only equiv,frozen \
	    --out $(ECO_SIGNOFF)/eco115_round$(1) -j $(ECO_SIGNOFF_JOBS) || { rm -f $$@; exit 1; }
endef

# The GDS of the ECO is streamed by flow.mk's own rule, in a make of its own with FLOW_BUILD there.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

$(foreach round,$(shell seq 1 $(ECO_ROUNDS)),$(eval $(call eco_115_round,$(round))))

eco-115: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/round$(ECO_ROUNDS).odb
	cp $(ECO_BUILD)/round$(ECO_ROUNDS).odb $@
	cp $(ECO_BUILD)/round$(ECO_ROUNDS).def $(ECO_BUILD)/6_final.def
	cp $(ECO_BUILD)/round$(ECO_ROUNDS).v $(ECO_BUILD)/6_final.v

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb
	$(MAKE) -f $(FLOW_DIR)/flow.mk FLOW_BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb $@
endif

# The round's record on a copy of a routed database with one cell in twenty moved and one
# clock wire taken out must fail, and name both. The antenna report's reader must refuse a net
# that the database lacks and a report short of the checker's count.
ECO_BAD_START ?= $(FLOW_BUILD)/6_final.odb

eco-check-bad: $(ECO_BAD_START)
	@mkdir -p $(FLOW_BUILD)/eco_bad
	ECO_START=$(ECO_BAD_START) ECO_BAD_DIR=$(FLOW_BUILD)/eco_bad $(OPENROAD) -log $(FLOW_BUILD)/eco_bad/bad.log $(ECO_DIR)/eco_bad.tcl
	@grep "eco_bad: eco: net eco_bad_no_such_net of .* not found" $(FLOW_BUILD)/eco_bad/bad.log
	@grep "eco_bad: eco: .* names 1 nets, the check counted 2" $(FLOW_BUILD)/eco_bad/bad.log
	@if python3 $(ECO_DIR)/eco_record.py --label bad --period $(PERIOD) --start-odb $(ECO_BAD_START) \
	    --start $(FLOW_BUILD)/eco_bad/start.snapshot --end $(FLOW_BUILD)/eco_bad/bad.snapshot \
	    --report $(FLOW_BUILD)/eco_bad/record.rpt --changes $(FLOW_BUILD)/eco_bad/changes.txt \
	    > $(FLOW_BUILD)/eco_bad/record.log 2>&1; then \
	    echo "eco_record.py passed a bad round"; exit 1; fi
	@grep "FAIL the round touched" $(FLOW_BUILD)/eco_bad/record.rpt
	@grep "FAIL 1 clock nets changed" $(FLOW_BUILD)/eco_bad/record.rpt
	@echo "eco_record.py and the antenna report's reader failed on their bad inputs, as they must"
