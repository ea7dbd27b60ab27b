# 115 MHz revision: one timing ECO round on the routed 110 MHz database, included from flow/flow.mk

ECO_BUILD := $(abspath build/flow_115)
ECO_PERIOD := 8.6957

.PHONY: eco-115

# The GDS of the ECO is streamed by flow.mk's own rule, in a make of its own with FLOW_BUILD there.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

eco-115: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.odb $(PROJECT_ROOT)/eco/eco_115.tcl $(FLOW_SDC)
	@mkdir -p $(ECO_BUILD)/reports
	FLOW_BUILD=$(ECO_BUILD) PERIOD=$(ECO_PERIOD) ECO_START=$(FLOW_BUILD)/6_final.odb \
	    $(OPENROAD) -log $(ECO_BUILD)/eco.log $(PROJECT_ROOT)/eco/eco_115.tcl

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb
	$(MAKE) -f $(FLOW_DIR)/flow.mk FLOW_BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb $@
endif
