# Four-state simulation of the RTL after reset
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(abspath ../..)
WORK ?= $(ROOT)/build/xprop_work
HERE := $(ROOT)/tests/xprop

.PHONY: check check-bad

check:
	$(HERE)/run_xprop.sh $(WORK)/rtl

# A copy without the reset of m_axis_tvalid must fail on that output
check-bad:
	@mkdir -p $(WORK)/bad
	@if $(HERE)/run_xprop.sh $(WORK)/bad --drop-reset rtl/stream_out.sv m_axis_tvalid > $(WORK)/bad.log 2>&1; then \
	    echo "four-state check passed a copy with the m_axis_tvalid reset removed"; exit 1; fi
	grep "XPROP FAIL m_axis_tvalid unknown" $(WORK)/bad.log
	@echo "four-state check failed on the copy without the m_axis_tvalid reset, as it must"
