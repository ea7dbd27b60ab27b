# Spare-cell groups of both revisions, included from the Makefile after flow/flow.mk
#   make check-spares check-spares-bad

# The databases are no prerequisites, so that the check never starts the flow or the ECO.
# A missing database fails in the check itself.
SPARE_ODB ?= $(FLOW_BUILD)/6_final.odb
SPARE_ECO_ODB ?= $(ECO_BUILD)/6_final.odb
SPARE_REPORT ?= $(FLOW_BUILD)/reports/spares.rpt
SPARE_BAD ?= $(FLOW_BUILD)/spares_bad

SPARE_PYTHON = timeout 900 openroad -python -exit -no_splash
# Check of a 110 MHz database, a 115 MHz database and a report
spare_check = SPARE_ODB=$(1) SPARE_ECO_ODB=$(2) SPARE_REPORT=$(3) SPARE_TCL=$(FLOW_DIR)/spares.tcl \
    SPARE_PLAN=$(FLOW_DIR)/spare_groups.txt $(SPARE_PYTHON) $(PROJECT_ROOT)/scripts/check_spares.py

.PHONY: check-spares check-spares-bad

check-spares:
	$(call spare_check,$(SPARE_ODB),$(SPARE_ECO_ODB),$(SPARE_REPORT))

# One bad copy: name, 110 MHz and 115 MHz databases, what it holds, and the line its check must print
define spare_bad_case
	@if $(call spare_check,$(2),$(3),$(SPARE_BAD)/$(1).rpt) > $(SPARE_BAD)/$(1).log 2>&1; then \
	    echo "check_spares.py passed $(4)"; exit 1; fi
	@grep "^$(5)" $(SPARE_BAD)/$(1).log || { echo "check_spares.py failed $(4) without '$(5)'"; exit 1; }
	@tail -n 1 $(SPARE_BAD)/$(1).rpt | grep "^SPARES FAIL"
endef

SPARE_FAIL_FLOATING = FAIL 110 MHz: spare_g010_nand2_1_0 A floating
SPARE_FAIL_DRIVEN = FAIL 110 MHz: spare_g020_nand2_1_0 Y drives net spare_bad_net
SPARE_FAIL_MOVED = FAIL 110-115 MHz: spare_g030_nor2_1_0 moved from
SPARE_FAIL_RESIZED = FAIL 110-115 MHz: spare_g031_nand2_1_1 resized from sg13g2_nand2_1 to sg13g2_nand2_2
SPARE_FAIL_DELETED = FAIL 110 MHz: group 50 missing
SPARE_FAIL_GATED = FAIL 110 MHz: spare_g040_sdfrbpq_1_0 CLK not on the ungated clk tree: lies below clock gate
SPARE_FAIL_INVERTED = FAIL 110 MHz: spare_g060_sdfrbpq_1_0 Q reaches 0 scan inputs and bad_hop_inv A (sg13g2_inv_1)

# Copies of SPARE_ODB, each with one fault, must each fail with their own line: a floating spare
# input, a spare output on a net, a 115 MHz copy with a spare moved and another resized, a group
# deleted, a spare flop behind a clock gate, and an inverter on a spare flop's scan hop.
check-spares-bad:
	@mkdir -p $(SPARE_BAD)
	rm -f $(SPARE_BAD)/*.odb $(SPARE_BAD)/*.log $(SPARE_BAD)/*.rpt
	SPARE_ODB=$(SPARE_ODB) SPARE_BAD=$(SPARE_BAD) $(SPARE_PYTHON) $(PROJECT_ROOT)/scripts/bad_spares.py
	$(call spare_bad_case,floating,$(SPARE_BAD)/floating.odb,$(SPARE_BAD)/floating.odb,a floating spare input,$(SPARE_FAIL_FLOATING))
	$(call spare_bad_case,driven,$(SPARE_BAD)/driven.odb,$(SPARE_BAD)/driven.odb,a spare output on a net,$(SPARE_FAIL_DRIVEN))
	$(call spare_bad_case,eco,$(SPARE_ODB),$(SPARE_BAD)/eco.odb,a moved and a resized spare,$(SPARE_FAIL_MOVED))
	@grep "^$(SPARE_FAIL_RESIZED)" $(SPARE_BAD)/eco.log || { echo "check_spares.py missed the resized spare"; exit 1; }
	$(call spare_bad_case,deleted,$(SPARE_BAD)/deleted.odb,$(SPARE_BAD)/deleted.odb,a deleted group,$(SPARE_FAIL_DELETED))
	$(call spare_bad_case,gated,$(SPARE_BAD)/gated.odb,$(SPARE_BAD)/gated.odb,a spare flop behind a clock gate,$(SPARE_FAIL_GATED))
	$(call spare_bad_case,inverted,$(SPARE_BAD)/inverted.odb,$(SPARE_BAD)/inverted.odb,an inverter on a scan hop,$(SPARE_FAIL_INVERTED))
	@echo "check_spares.py failed on every bad copy (floating input, driven output, moved and resized spares, deleted group, gated clock, inverted scan hop), as it must"
