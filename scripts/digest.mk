# Base digest of a revision, included from the Makefile after flow/flow.mk
#   make base-digest check-base-digest REVISION=115

# Inputs of a revision
# REVISION picks the flow's folder or the 115 MHz round's (views.mk). The database and the GDS
# are no prerequisites, so that the digest never starts the flow. A missing one fails in the script.
DIGEST_BUILD = $(if $(filter 115,$(REVISION)),$(abspath $(ECO_BUILD)),$(FLOW_BUILD))
DIGEST_ODB ?= $(DIGEST_BUILD)/6_final.odb
DIGEST_GDS ?= $(DIGEST_BUILD)/6_final.gds
DIGEST_REPORT ?= $(DIGEST_BUILD)/reports/base_digest.txt
DIGEST_RECORD ?= $(PROJECT_ROOT)/runs/base_digest_$(REVISION).txt
DIGEST_WORK ?= $(abspath build/digest_work)

DIGEST_PYTHON ?= $(or $(PYTHON_EXE),python3)
DIGEST_SCRIPT := $(PROJECT_ROOT)/scripts/base_digest.py

# Digest (GDS, database, output) and check (report, record)
base_digest = timeout 900 $(DIGEST_PYTHON) $(DIGEST_SCRIPT) digest --gds $(1) --odb $(2) --top $(DESIGN_NAME) --out $(3)
base_digest_check = python3 $(DIGEST_SCRIPT) check --report $(1) --record $(2)

.PHONY: base-digest check-base-digest record-base-digest check-base-digest-bad

base-digest:
	@mkdir -p $(dir $(DIGEST_REPORT))
	$(call base_digest,$(DIGEST_GDS),$(DIGEST_ODB),$(DIGEST_REPORT))

check-base-digest:
	$(call base_digest_check,$(DIGEST_REPORT),$(DIGEST_RECORD))

record-base-digest:
	python3 $(DIGEST_SCRIPT) verify $(DIGEST_REPORT)
	cp $(DIGEST_REPORT) $(DIGEST_RECORD)

# Bad inputs
# Copies of the 110 MHz GDS with two Activ shapes moved 5 nm and one GatPoly shape removed, and of
# its database with one instance moved one site, must fail on exactly those lines and the base
# line. A garbled line and a missing record must fail too.
DIGEST_BAD = $(DIGEST_WORK)/bad
check-base-digest-bad:
	@mkdir -p $(DIGEST_BAD)
	rm -f $(DIGEST_BAD)/bad.gds $(DIGEST_BAD)/bad.odb $(DIGEST_BAD)/*.txt $(DIGEST_BAD)/*.log
	$(call base_digest,$(FLOW_BUILD)/6_final.gds,$(FLOW_BUILD)/6_final.odb,$(DIGEST_BAD)/good.txt) > $(DIGEST_BAD)/good.log
	$(DIGEST_PYTHON) $(DIGEST_SCRIPT) bad-gds --gds $(FLOW_BUILD)/6_final.gds --top $(DESIGN_NAME) --out $(DIGEST_BAD)/bad.gds
	BASE_ODB=$(FLOW_BUILD)/6_final.odb BASE_BAD_ODB=$(DIGEST_BAD)/bad.odb \
	    openroad -python -no_splash -threads 1 -exit $(PROJECT_ROOT)/scripts/base_instances.py
	$(call base_digest,$(DIGEST_BAD)/bad.gds,$(DIGEST_BAD)/bad.odb,$(DIGEST_BAD)/bad.txt) > $(DIGEST_BAD)/bad.log
	@if $(call base_digest_check,$(DIGEST_BAD)/bad.txt,$(DIGEST_BAD)/good.txt) > $(DIGEST_BAD)/check.log 2>&1; then \
	    cat $(DIGEST_BAD)/check.log; echo "check_base_digest passed the changed GDS and database"; exit 1; fi
	@grep "^FAIL  instances: " $(DIGEST_BAD)/check.log
	@grep "^FAIL  layer Activ/0: " $(DIGEST_BAD)/check.log
	@grep "^FAIL  layer Activ/22: " $(DIGEST_BAD)/check.log
	@grep "^FAIL  layer GatPoly/0: " $(DIGEST_BAD)/check.log
	@grep "^FAIL  base: " $(DIGEST_BAD)/check.log
	@test $$(grep -c "^FAIL" $(DIGEST_BAD)/check.log) = 5 || { cat $(DIGEST_BAD)/check.log; exit 1; }
	@tail -n 1 $(DIGEST_BAD)/check.log | grep "^DIGEST FAIL: 5 lines differ"
	sed '3s/ [0-9a-f]\{64\} / 12ab /' $(DIGEST_BAD)/good.txt > $(DIGEST_BAD)/garbled.txt
	@if $(call base_digest_check,$(DIGEST_BAD)/garbled.txt,$(DIGEST_BAD)/good.txt) > $(DIGEST_BAD)/garbled.log 2>&1; then \
	    cat $(DIGEST_BAD)/garbled.log; echo "check_base_digest passed a garbled line"; exit 1; fi
	@grep "^FAIL  report .* line 3: unreadable line" $(DIGEST_BAD)/garbled.log
	@tail -n 1 $(DIGEST_BAD)/garbled.log | grep "^DIGEST FAIL"
	@if $(call base_digest_check,$(DIGEST_BAD)/good.txt,$(DIGEST_BAD)/none.txt) > $(DIGEST_BAD)/missing.log 2>&1; then \
	    cat $(DIGEST_BAD)/missing.log; echo "check_base_digest passed a missing record"; exit 1; fi
	@grep "^FAIL  record .* is missing" $(DIGEST_BAD)/missing.log
	@tail -n 1 $(DIGEST_BAD)/missing.log | grep "^DIGEST FAIL"
	@echo "check_base_digest failed on the changed GDS and database, the garbled line and the missing record, as it must"
