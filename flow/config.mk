# ORFS synthesis settings for pahrump_warp (the stages after synthesis are our own Tcl)

export DESIGN_NAME = pahrump_warp
export DESIGN_NICKNAME = pahrump_warp
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources
# The file list is taken from design.json, so the bench, sign-off and the flow read the same RTL.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# Core period in ns, also read by the SDC
export PERIOD ?= 9.0909
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk 'BEGIN { printf "%d", $(PERIOD) * 1000 + 0.5 }')

# SRAM views, slow and fast
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# Synthesis
# Map against the slow corner, where timing is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
# The area script maps for delay on this kit and gives faster logic than the stock speed script.
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# Routing layers, also held by the floorplan check
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# GDS merge
# The SRAM layouts hold empty bit-cell kit cells, which the merge must accept.
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
