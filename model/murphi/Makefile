# Murphi models of the tile_cache slot protocol (run outside CI)

MODEL_DIR  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD      ?= $(abspath $(MODEL_DIR)/../../build/murphi)
RUMUR      ?= rumur
CC         ?= cc
THREADS    ?= 4
TIME_LIMIT ?= 300

SLOT_PROTOCOL := $(MODEL_DIR)/slot_protocol.m
TAG_PIPELINE  := $(MODEL_DIR)/tag_pipeline.m

# The one-frame configurations give up the frame start for a fourth request
# in the frame. The tag pipeline needs it, with a longer look-ahead, to
# reach a bank-queue reorder.
ONE_FRAME       := FRAME_SPLIT=4
ONE_FRAME_AHEAD := FRAME_SPLIT=4 LOOKAHEAD=3

# $(call run,name,model,constant settings,deadlock mode,expected result)
# The expected result is "pass" or a text that the verifier must report.
# A setting that matches no constant, a crash and a time-out all fail.
define run
	@mkdir -p $(BUILD)
	@cp $(2) $(BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: \)[^;]*;/\1$$value;/" $(BUILD)/$(1).m; \
	  grep -q "^  $$name *: $$value;" $(BUILD)/$(1).m \
	    || { echo "$(1): no constant $$name in the model"; exit 1; }; \
	done
	@$(RUMUR) --quiet --threads $(THREADS) --pack-state off \
	  --deadlock-detection $(4) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	summary=$$(grep -E "states, .* rules fired" $(BUILD)/$(1).log | tr -s ' \t' ' '); \
	if [ $$status -eq 124 ]; then \
	  echo "FAIL $(1): time-out after $(TIME_LIMIT) s"; exit 1; \
	elif [ "$(5)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$(1).log; then \
	    echo "PASS $(1):$$summary"; \
	  else \
	    echo "FAIL $(1): see $(BUILD)/$(1).log"; \
	    grep -E -A2 "error trace|violated" $(BUILD)/$(1).log | head -4; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -qF "$(5)" $(BUILD)/$(1).log; then \
	  echo "FIRED $(1): $(5)"; \
	else \
	  echo "FAIL $(1): expected \"$(5)\", see $(BUILD)/$(1).log"; exit 1; \
	fi
endef

NORMAL := slot_protocol slot_protocol_one_frame slot_protocol_pin_on_miss \
          tag_pipeline tag_pipeline_one_frame tag_pipeline_pin_on_miss

FAULTS := slot_fault_prefetch_evicts_filling slot_fault_present_on_arrival \
          slot_fault_replay_skips slot_fault_demand_respects_pins \
          slot_fault_demand_respects_pins_liveness slot_fault_frame_keeps_slots \
          slot_fault_replay_early \
          pipe_fault_tag_only pipe_fault_held_not_cleared pipe_fault_squash_leaves_issue \
          pipe_fault_replay_on_pulse pipe_fault_short_replay_buffer

PLANNED := slot_planned_final_beat slot_planned_single_miss pipe_planned_no_guard pipe_planned_guard_bank_only \
           pipe_planned_final_beat pipe_planned_single_miss

.PHONY: all faults planned tool clean $(NORMAL) $(FAULTS) $(PLANNED)

all: tool $(NORMAL)

faults: tool $(FAULTS)

planned: tool $(PLANNED)

tool:
	@command -v $(RUMUR) > /dev/null \
	  || apt-get install -y rumur \
	  || { apt-get update && apt-get install -y rumur; }
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed"; exit 1; }

# normal runs
slot_protocol:
	$(call run,$@,$(SLOT_PROTOCOL),,stuck,pass)
slot_protocol_one_frame:
	$(call run,$@,$(SLOT_PROTOCOL),$(ONE_FRAME),stuck,pass)
slot_protocol_pin_on_miss:
	$(call run,$@,$(SLOT_PROTOCOL),$(ONE_FRAME) PIN_ON_MISS=true MISS_LIMIT=1,stuck,pass)
tag_pipeline:
	$(call run,$@,$(TAG_PIPELINE),,stuttering,pass)
tag_pipeline_one_frame:
	$(call run,$@,$(TAG_PIPELINE),$(ONE_FRAME_AHEAD),stuttering,pass)
tag_pipeline_pin_on_miss:
	$(call run,$@,$(TAG_PIPELINE),$(ONE_FRAME_AHEAD) PIN_ON_MISS=true MISS_LIMIT=1,stuttering,pass)

# broken variants, each must fire its property
slot_fault_prefetch_evicts_filling:
	$(call run,$@,$(SLOT_PROTOCOL),FAULT=1,stuck,every fill in flight belongs to its slot's tile)
slot_fault_present_on_arrival:
	$(call run,$@,$(SLOT_PROTOCOL),FAULT=2,stuck,data: hit reads an unwritten word)
slot_fault_replay_skips:
	$(call run,$@,$(SLOT_PROTOCOL),FAULT=3,stuck,order: request retires out of stream order)
slot_fault_demand_respects_pins:
	$(call run,$@,$(SLOT_PROTOCOL),FAULT=4,stuck,deadlock)
slot_fault_demand_respects_pins_liveness:
	$(call run,$@,$(SLOT_PROTOCOL),FAULT=4,off,liveness property)
slot_fault_frame_keeps_slots:
	$(call run,$@,$(SLOT_PROTOCOL),FAULT=5,stuck,data: hit returns another tile's data)
slot_fault_replay_early:
	$(call run,$@,$(SLOT_PROTOCOL),FAULT=6,stuck,progress: head request keeps missing)
pipe_fault_tag_only:
	$(call run,$@,$(TAG_PIPELINE),FAULT=1,stuttering,ownership: bank read of a slot the request does not own)
pipe_fault_held_not_cleared:
	$(call run,$@,$(TAG_PIPELINE),FAULT=2,stuttering,data: capture returns another tile's data)
pipe_fault_squash_leaves_issue:
	$(call run,$@,$(TAG_PIPELINE),FAULT=3,stuttering,order: request retires out of stream order)
pipe_fault_replay_on_pulse:
	$(call run,$@,$(TAG_PIPELINE),FAULT=4,stuttering,deadlock)
pipe_fault_short_replay_buffer:
	$(call run,$@,$(TAG_PIPELINE),FAULT=5,stuttering,replay window: squashed request has left the replay buffer)

# the protocol as first planned, with the counterexamples it gives
slot_planned_final_beat:
	$(call run,$@,$(SLOT_PROTOCOL),ALL_BEATS_WRITTEN=false,stuck,data: hit reads an unwritten word)
slot_planned_single_miss:
	$(call run,$@,$(SLOT_PROTOCOL),$(ONE_FRAME) MISS_LIMIT=1,stuck,progress: head request keeps missing)
pipe_planned_no_guard:
	$(call run,$@,$(TAG_PIPELINE),IN_FLIGHT_GUARD=false,stuttering,ownership: bank read of a slot the request does not own)
pipe_planned_guard_bank_only:
	$(call run,$@,$(TAG_PIPELINE),$(ONE_FRAME_AHEAD) GUARD_TAG_STAGE=false,stuttering,ownership: bank read of a slot the request does not own)
pipe_planned_final_beat:
	$(call run,$@,$(TAG_PIPELINE),$(ONE_FRAME_AHEAD) ALL_BEATS_WRITTEN=false,stuttering,data: capture of an unwritten word)
pipe_planned_single_miss:
	$(call run,$@,$(TAG_PIPELINE),$(ONE_FRAME_AHEAD) MISS_LIMIT=1,stuttering,progress: head request keeps missing)

clean:
	rm -rf $(BUILD)
