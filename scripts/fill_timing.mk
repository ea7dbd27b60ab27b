# Setup and hold of each revision with the metal fill of its GDS, included from the Makefile
#   make report-fill-timing REVISION=115

FILL_GDS ?= $(FINAL_GDS)
FILL_WORK ?= $(VIEWS_BUILD)/fill_timing
FILL_REPORT ?= $(VIEWS_BUILD)/reports/fill_timing.rpt
FILL_SIGNOFF_JSON ?=
FILL_SCRIPTS := $(PROJECT_ROOT)/scripts/fill_timing.tcl $(PROJECT_ROOT)/scripts/fill_shapes.py

# The work runs two sessions at a time, so each takes half of FILL_THREADS.
FILL_THREADS ?= 4
FILL_HALF = $(shell expr $(FILL_THREADS) / 2 \| 1)

# One step of fill_timing.tcl: step, work folder, log name and its own settings
fill_step = FILL_STEP=$(1) FILL_WORK=$(2) FILL_ODB=$(FINAL_ODB) PERIOD=$(VIEWS_PERIOD) THREADS=$(FILL_HALF) $(4) \
    openroad -no_init -exit -threads $(FILL_HALF) $(PROJECT_ROOT)/scripts/fill_timing.tcl \
    > $(2)/$(3).log 2>&1

fill_boxes = klayout -b -r $(PROJECT_ROOT)/scripts/fill_shapes.py -rd in_gds=$(FILL_GDS) -rd top=$(DESIGN_NAME) \
    -rd out=$(1)/fill.boxes > $(1)/shapes.log 2>&1

.PHONY: report-fill-timing report-fill-timing-bad

# Both extractions, then the capacitance check, then both modes, then the report. A step that
# fails leaves a FAIL line naming its log as the report's last line.
report-fill-timing: $(FINAL_ODB) $(FILL_GDS) $(FILL_SCRIPTS)
	@mkdir -p $(FILL_WORK) $(dir $(FILL_REPORT))
	@rm -f $(FILL_REPORT) $(FILL_WORK)/*.figures $(FILL_WORK)/*.endpoints $(FILL_WORK)/*.latency $(FILL_WORK)/*.paths $(FILL_WORK)/*.rpt $(FILL_WORK)/rises.txt
	@failed() { { grep -h "^FAIL" $(FILL_WORK)/$$1.log; echo "FILL TIMING FAIL: step $$1 failed (see $(FILL_WORK)/$$1.log)"; } \
	    | tee -a $(FILL_REPORT); exit 1; }; \
	$(call fill_boxes,$(FILL_WORK)) || failed shapes; \
	cat $(FILL_WORK)/shapes.log; \
	$(call fill_step,extract,$(FILL_WORK),extract_base,FILL_BOXES= FILL_SPEF_DIR=$(FILL_WORK)/base) & pid_base=$$!; \
	$(call fill_step,extract,$(FILL_WORK),extract_fill,FILL_BOXES=$(FILL_WORK)/fill.boxes FILL_AS=grounded FILL_SPEF_DIR=$(FILL_WORK)/fill) & pid_fill=$$!; \
	wait $$pid_base; base=$$?; wait $$pid_fill; fill=$$?; \
	[ $$base = 0 ] || failed extract_base; \
	[ $$fill = 0 ] || failed extract_fill; \
	$(call fill_step,compare,$(FILL_WORK),compare,FILL_BOXES=$(FILL_WORK)/fill.boxes FILL_BASE_DIR=$(FILL_WORK)/base FILL_FILL_DIR=$(FILL_WORK)/fill) \
	    || failed compare; \
	for mode in func shift; do \
	    $(call fill_step,time,$(FILL_WORK),time_$${mode}_base,FILL_MODE=$$mode FILL_LABEL=base FILL_SPEF_DIR=$(FILL_WORK)/base) & pid_base=$$!; \
	    $(call fill_step,time,$(FILL_WORK),time_$${mode}_fill,FILL_MODE=$$mode FILL_LABEL=fill FILL_SPEF_DIR=$(FILL_WORK)/fill) & pid_fill=$$!; \
	    wait $$pid_base; base=$$?; wait $$pid_fill; fill=$$?; \
	    [ $$base = 0 ] || failed time_$${mode}_base; \
	    [ $$fill = 0 ] || failed time_$${mode}_fill; \
	done; \
	$(call fill_step,report,$(FILL_WORK),report,FILL_GDS=$(FILL_GDS) FILL_BOXES=$(FILL_WORK)/fill.boxes FILL_REPORT=$(FILL_REPORT) FILL_REVISION=$(REVISION) \
	    FILL_SIGNOFF_JSON=$(FILL_SIGNOFF_JSON)) || { tail -n 1 $(FILL_REPORT) 2>/dev/null | grep -q "^FILL TIMING FAIL" || failed report; }; \
	cat $(FILL_REPORT); \
	tail -n 1 $(FILL_REPORT) | grep -q "^FILL TIMING PASS"

# The same boxes put in as obstructions, which the extractor leaves out, must fail the
# capacitance check and name the nets beside fill that gained nothing.
report-fill-timing-bad: $(FINAL_ODB) $(FILL_GDS) $(FILL_SCRIPTS)
	@mkdir -p $(FILL_WORK)/bad
	$(call fill_boxes,$(FILL_WORK)/bad)
	$(call fill_step,extract,$(FILL_WORK)/bad,extract_base,FILL_BOXES= FILL_SPEF_DIR=$(FILL_WORK)/bad/base) & pid_base=$$!; \
	$(call fill_step,extract,$(FILL_WORK)/bad,extract_fill,FILL_BOXES=$(FILL_WORK)/bad/fill.boxes FILL_AS=obstruction FILL_SPEF_DIR=$(FILL_WORK)/bad/fill) & pid_fill=$$!; \
	wait $$pid_base; base=$$?; wait $$pid_fill && [ $$base = 0 ]
	@if $(call fill_step,compare,$(FILL_WORK)/bad,compare,FILL_BOXES=$(FILL_WORK)/bad/fill.boxes \
	    FILL_BASE_DIR=$(FILL_WORK)/bad/base FILL_FILL_DIR=$(FILL_WORK)/bad/fill); then \
	    echo "fill_timing passed fill that the extraction does not see"; exit 1; fi
	@grep "FAIL fill not seen: [0-9]* of [0-9]* nets beside fill gained no capacitance" $(FILL_WORK)/bad/capacitance.rpt
	@echo "fill_timing failed on fill that the extraction does not see, as it must"
