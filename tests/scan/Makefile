# Scan shift simulation of the final netlist
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(abspath ../..)
NETLIST ?= $(ROOT)/build/flow/6_final.v
WORK ?= $(ROOT)/build/scan_work
HERE := $(ROOT)/tests/scan

.PHONY: check check-bad

check:
	$(HERE)/run_scan.sh $(abspath $(NETLIST)) $(WORK)/netlist

# Two broken copies of the netlist must fail, each naming its chain
check-bad:
	@mkdir -p $(WORK)/bad
	cd $(HERE) && python3 break_chain.py $(abspath $(NETLIST)) $(WORK)/bad/swap.v --fault swap --chain 2 --other 5
	@if $(HERE)/run_scan.sh $(WORK)/bad/swap.v $(WORK)/bad/swap > $(WORK)/bad/swap.log 2>&1; then \
	    echo "scan check passed a netlist with swapped scan inputs"; exit 1; fi
	grep "TRACE FAIL chain 2: starts at net scan_in\[5\]" $(WORK)/bad/swap.log
	cd $(HERE) && python3 break_chain.py $(abspath $(NETLIST)) $(WORK)/bad/hold.v --fault hold --chain 6
	@if $(HERE)/run_scan.sh $(WORK)/bad/hold.v $(WORK)/bad/hold > $(WORK)/bad/hold.log 2>&1; then \
	    echo "scan check passed a netlist with a flop that does not shift"; exit 1; fi
	grep "SCAN FAIL chain 6 (length" $(WORK)/bad/hold.log
	@if grep "SCAN FAIL chain [0-57-8] " $(WORK)/bad/hold.log; then \
	    echo "scan check blamed a chain other than 6"; exit 1; fi
	@echo "scan check failed on both broken netlists, as it must"
