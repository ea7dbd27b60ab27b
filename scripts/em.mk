# Electromigration of the supply grid and the clock nets, included from the Makefile after flow/flow.mk

# Inputs of a revision
# The defaults follow REVISION (views.mk): the sign-off run of that revision, its final database
# and its views. The databases are no prerequisites, so that the check never starts the flow.
EM_SIGNOFF ?= build/signoff/$(VIEWS_LEVEL)
EM_ODB ?= $(FINAL_ODB)
EM_VIEWS ?= $(VIEWS_DIR)
EM_REPORT ?= $(VIEWS_BUILD)/reports/em.rpt
EM_WORK ?= build/em_work
EM_SPEFS = $(foreach corner,slow fast,$(EM_VIEWS)/$(DESIGN_NAME)_$(corner).spef)
EM_SDC = $(EM_VIEWS)/$(DESIGN_NAME)_func.sdc

# Clock current
# Both revisions are held at the 115 MHz period and the fast corner's supply
# (sg13g2_stdcell_fast_1p32V_m40C), the larger current of the two.
EM_PERIOD ?= $(ECO_PERIOD)
EM_VOLTS ?= 1.32

EM_OPENROAD = timeout 900 openroad -no_init -exit -threads 1
EM_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# Shape dump (database, dump) and check (dump, report, current files)
em_shapes = EM_ODB=$(1) EM_SHAPES=$(2) EM_SDC=$(EM_SDC) EM_LIBS="$(SLOW_LIBS) $(FAST_LIBS)" \
    $(EM_OPENROAD) -log $(2).log $(PROJECT_ROOT)/scripts/em_shapes.tcl
em_check = timeout 1800 python3 $(PROJECT_ROOT)/scripts/check_em.py --lef $(EM_LEF) --shapes $(1) \
    $(foreach spef,$(EM_SPEFS),--spef $(spef)) --period $(EM_PERIOD) --volts $(EM_VOLTS) \
    --label "$(REVISION) MHz" --report $(2) $(foreach csv,$(3),--current $(csv))

.PHONY: check-em check-em-bad

check-em:
	@mkdir -p $(EM_WORK)
	$(call em_shapes,$(EM_ODB),$(EM_WORK)/shapes_$(REVISION).txt)
	$(call em_check,$(EM_WORK)/shapes_$(REVISION).txt,$(EM_REPORT),$(EM_SIGNOFF)/ir/VDD.current.csv $(EM_SIGNOFF)/ir/VSS.current.csv)

# Two copies of the VDD currents must fail: one with the first Metal1 segment at 1 mA, over
# the limit of a 0.44 um rail, and one with a garbled current on line 1000.
EM_BAD = $(EM_WORK)/bad
check-em-bad:
	@mkdir -p $(EM_BAD)/raised $(EM_BAD)/garbled
	$(call em_shapes,$(EM_ODB),$(EM_BAD)/shapes.txt)
	awk -F, -v OFS=, 'NR > 1 && !done && $$1 == "Metal1" && $$4 == "Metal1" { $$7 = "1.0e-03"; done = 1 } 1' \
	    $(EM_SIGNOFF)/ir/VDD.current.csv > $(EM_BAD)/raised/VDD.current.csv
	awk -F, -v OFS=, 'NR == 1000 { $$7 = "1.2e-0x5" } 1' $(EM_SIGNOFF)/ir/VDD.current.csv > $(EM_BAD)/garbled/VDD.current.csv
	@if $(call em_check,$(EM_BAD)/shapes.txt,$(EM_BAD)/raised.rpt,$(EM_BAD)/raised/VDD.current.csv $(EM_SIGNOFF)/ir/VSS.current.csv) \
	    > $(EM_BAD)/raised.log 2>&1; then \
	    echo "check_em.py passed a Metal1 segment at 1 mA"; exit 1; fi
	@grep "^MISS grid Metal1 2[0-9][0-9]\.[0-9]% 1.0000 mA over 0.440 um" $(EM_BAD)/raised.log
	@tail -n 1 $(EM_BAD)/raised.log | grep "^EM FAIL 1 supply and 0 clock items over the limit"
	@if $(call em_check,$(EM_BAD)/shapes.txt,$(EM_BAD)/garbled.rpt,$(EM_BAD)/garbled/VDD.current.csv $(EM_SIGNOFF)/ir/VSS.current.csv) \
	    > $(EM_BAD)/garbled.log 2>&1; then \
	    echo "check_em.py passed a garbled current line"; exit 1; fi
	@tail -n 1 $(EM_BAD)/garbled.log | grep "^EM FAIL .*VDD.current.csv line 1000: unparsed line"
	@echo "check_em.py failed on the raised and the garbled currents, as it must"
