# Pahrump-warp block: tests, models, flow and sign-off
SHELL := /bin/bash
CONFIG := signoff/pahrump_warp.toml
THREADS ?= 8

.PHONY: test test-model test-long model cases early ci

# The project's test command: reference model, then lock, design, bench and mutants
test: test-model
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/test -j $(THREADS)

test-model:
	$(MAKE) -C model test

# One whole frame and the upload granted at its end, outside sign-off (about two minutes)
test-long:
	$(MAKE) -C tests/long test-long

# Cache protocol models, outside CI (about seven minutes)
model:
	$(MAKE) -C model/murphi all

# The testbench's cases from the reference model
cases:
	$(MAKE) -C model cases bits

include flow/flow.mk

# Constraints on the placed database
early: $(FLOW_BUILD)/place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/place.odb --out build/signoff/early -j $(THREADS)

# Continuous integration: tests, the flow through placement, early sign-off and the floorplan check
ci: test place early check-floorplan check-floorplan-bad
