# Pahrump-warp block: tests, models, flow and sign-off
SHELL := /bin/bash
CONFIG := signoff/pahrump_warp.toml
THREADS ?= 8

.PHONY: test test-model test-unit test-long model cases coverage early ci own-checks signoff report-paths

# The project's test command: reference model, unit benches with their mutants, then lock,
# design, bench and mutants
test: test-model test-unit
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/test -j $(THREADS)

test-unit:
	$(MAKE) -C tests/unit test check-mutants THREADS=3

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

# Line and branch coverage of the RTL by every bench run
coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(THREADS)

include flow/flow.mk
include scripts/frozen.mk
include scripts/em.mk
include scripts/fill_timing.mk
include scripts/digest.mk
include scripts/spares.mk
include scripts/skew.mk

# Constraints on the placed database
early: $(FLOW_BUILD)/place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/place.odb --out build/signoff/early -j $(THREADS)

# Continuous integration: tests, coverage, the flow through placement, early sign-off and the floorplan check
ci: test coverage place early check-floorplan check-floorplan-bad

# The project's own checks of what the command does not measure, each with its failing input
own-checks:
	$(MAKE) -C tests/scan check check-bad NETLIST=$(FLOW_BUILD)/6_final.v
	$(MAKE) -C tests/scan check NETLIST=$(ECO_BUILD)/6_final.v WORK=$(abspath build/scan_work_115)
	$(MAKE) -C tests/xprop check check-bad
	$(MAKE) -C tests/start check check-bad
	$(MAKE) check-frozen check-frozen-bad
	$(MAKE) report-utilization report-utilization-bad report-clocks report-clocks-bad
	$(MAKE) report-clocks REVISION=115
	$(MAKE) check-em check-em-bad
	$(MAKE) check-em REVISION=115
	$(MAKE) report-density-bad THREADS=4
	$(MAKE) report-fill-timing-bad
	$(MAKE) check-spares check-spares-bad
	$(MAKE) report-skew-sources report-skew-sources-bad
	$(MAKE) report-skew-sources REVISION=115
	$(MAKE) base-digest check-base-digest check-base-digest-bad
	$(MAKE) base-digest check-base-digest REVISION=115

# Both revisions from this checkout to their filled GDS, their views, the whole sign-off of each,
# then the timing bound with fill of each beside sign-off's figures, and the own checks (hours,
# outside CI). Every part runs, and the target fails if any part failed. The thread counts are
# pinned, since a stage repeats its layout exactly only at the same count: the flow and the
# closure round at 10, the 115 MHz round at 8. The 110 MHz sign-off runs beside the 115 MHz round
# and the reports; each sign-off run writes its output to build/signoff/NAME.log.
# SIGNOFF_RECORD=--record writes both runs' figures to runs/signoff.csv, for a new base.
FLOW_THREADS ?= 10
ECO_THREADS ?= 8
SIGNOFF_JOBS ?= 7
SIGNOFF_RECORD ?=
signoff:
	$(MAKE) final THREADS=$(FLOW_THREADS)
	@mkdir -p build/signoff
	status=0; \
	signoff run $(CONFIG) --out build/signoff/pahrump_warp -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	    > build/signoff/pahrump_warp.log 2>&1 & pid110=$$!; \
	$(MAKE) report-density THREADS=2 > build/signoff/density_110.log 2>&1 & density110=$$!; \
	$(MAKE) eco-115 THREADS=$(ECO_THREADS) || status=1; \
	wait $$density110 || status=1; \
	tail -n 1 build/signoff/density_110.log; \
	if [ $$status = 0 ]; then \
	    signoff run signoff/pahrump_warp_115.toml --out build/signoff/pahrump_warp_115 \
	        -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > build/signoff/pahrump_warp_115.log 2>&1 & pid115=$$!; \
	    $(MAKE) report-density REVISION=115 THREADS=2 > build/signoff/density_115.log 2>&1 & density115=$$!; \
	    $(MAKE) report-paths THREADS=1 || status=1; \
	    $(MAKE) views THREADS=1 || status=1; \
	    $(MAKE) views REVISION=115 THREADS=1 || status=1; \
	    wait $$density115 || status=1; \
	    tail -n 1 build/signoff/density_115.log; \
	    wait $$pid115 || status=1; \
	    tail -n 1 build/signoff/pahrump_warp_115.log; \
	fi; \
	wait $$pid110 || status=1; \
	tail -n 1 build/signoff/pahrump_warp.log; \
	( $(MAKE) report-fill-timing FILL_SIGNOFF_JSON=$(abspath build/signoff/pahrump_warp/report.json); first=$$?; \
	  $(MAKE) report-fill-timing REVISION=115 FILL_SIGNOFF_JSON=$(abspath build/signoff/pahrump_warp_115/report.json) \
	  && [ $$first = 0 ] ) > build/signoff/fill_timing.log 2>&1 & fill=$$!; \
	$(MAKE) own-checks THREADS=$(ECO_THREADS) || status=1; \
	wait $$fill || status=1; \
	tail -n 2 build/signoff/fill_timing.log; \
	exit $$status

# The decoder loop (DR-9) and the worst cache paths of the last 115 MHz round at 8.6957 ns,
# on its own extraction
PATHS_ODB ?= $(ECO_BUILD)/6_final.odb
report-paths: $(PATHS_ODB)
	@mkdir -p $(ECO_BUILD)/paths $(ECO_BUILD)/reports
	MEASURE_ODB=$(PATHS_ODB) MEASURE_DIR=$(ECO_BUILD)/paths MEASURE_MODE=extract \
	    $(MAKE) -f flow/flow.mk run-script SCRIPT=$(abspath eco/eco_measure.tcl)
	PATHS_ODB=$(PATHS_ODB) PATHS_SPEF=$(ECO_BUILD)/paths/slow.spef PERIOD=8.6957 \
	    PATHS_REPORT=$(ECO_BUILD)/reports/paths_8p6957.rpt \
	    $(MAKE) -f flow/flow.mk run-script SCRIPT=$(abspath scripts/report_paths.tcl)
