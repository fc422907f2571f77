# Murphi models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 900
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# Checked configurations: model file and constants set in its copy
MODEL_CHECKS := protocol_preempt protocol_run protocol_run_depth3 \
                pipeline_one_stream pipeline_two_streams

protocol_preempt_MODEL := sou_protocol.m
protocol_preempt_SET := PREEMPT=true WINDOW_DEPTH=2 IN_FLIGHT=3

protocol_run_MODEL := sou_protocol.m
protocol_run_SET := PREEMPT=false WINDOW_DEPTH=2 IN_FLIGHT=3

protocol_run_depth3_MODEL := sou_protocol.m
protocol_run_depth3_SET := PREEMPT=false WINDOW_DEPTH=3 IN_FLIGHT=2

pipeline_one_stream_MODEL := sou_pipeline.m
pipeline_one_stream_SET := STREAMS=1 PORTS=2 BANKS=4 WINDOW_DEPTH=8 COMMIT_RECORDS=4

pipeline_two_streams_MODEL := sou_pipeline.m
pipeline_two_streams_SET := STREAMS=2 PORTS=1 BANKS=2 WINDOW_DEPTH=4 COMMIT_RECORDS=2

# Runs too long for make model (about 50 minutes)
MODEL_LONG := pipeline_two_ports

pipeline_two_ports_MODEL := sou_pipeline.m
pipeline_two_ports_SET := STREAMS=2 PORTS=2 BANKS=2 WINDOW_DEPTH=4 COMMIT_RECORDS=2

# Planted faults: each must make its model fail with the message given
MODEL_FAULTS := protocol_fault_slot protocol_fault_range protocol_fault_base \
                protocol_fault_hold protocol_fault_response protocol_fault_clear \
                pipeline_fault_mask pipeline_fault_hold pipeline_fault_base \
                pipeline_fault_late_mask

protocol_fault_slot_MODEL := sou_protocol.m
protocol_fault_slot_SET := $(protocol_run_depth3_SET) FAULT=1
protocol_fault_slot_EXPECT := commit out of sequence order

protocol_fault_range_MODEL := sou_protocol.m
protocol_fault_range_SET := $(protocol_run_SET) FAULT=2
protocol_fault_range_EXPECT := write lands on an entry that is not yet read

protocol_fault_base_MODEL := sou_protocol.m
protocol_fault_base_SET := $(protocol_run_SET) SKID_ENTRIES=1 FAULT=3
protocol_fault_base_EXPECT := deadlock

protocol_fault_hold_MODEL := sou_protocol.m
protocol_fault_hold_SET := $(protocol_preempt_SET) FAULT=4
protocol_fault_hold_EXPECT := port accepts a write of another job

protocol_fault_response_MODEL := sou_protocol.m
protocol_fault_response_SET := $(protocol_preempt_SET) FAULT=5
protocol_fault_response_EXPECT := write response with no write outstanding

protocol_fault_clear_MODEL := sou_protocol.m
protocol_fault_clear_SET := $(protocol_preempt_SET) FAULT=6
protocol_fault_clear_EXPECT := write lands on an entry that is not yet read

pipeline_fault_mask_MODEL := sou_pipeline.m
pipeline_fault_mask_SET := $(pipeline_two_streams_SET) FAULT=1
pipeline_fault_mask_EXPECT := two accesses to one bank in one cycle

pipeline_fault_hold_MODEL := sou_pipeline.m
pipeline_fault_hold_SET := $(pipeline_two_streams_SET) FAULT=2
pipeline_fault_hold_EXPECT := two accesses to one bank in one cycle

pipeline_fault_base_MODEL := sou_pipeline.m
pipeline_fault_base_SET := $(pipeline_two_streams_SET) FAULT=4
pipeline_fault_base_EXPECT := an accepted write is lost or held twice

pipeline_fault_late_mask_MODEL := sou_pipeline.m
pipeline_fault_late_mask_SET := $(pipeline_two_streams_SET) FAULT=5
pipeline_fault_late_mask_EXPECT := two accesses to one bank in one cycle

.PHONY: model model-faults model-long model-tool \
        $(addprefix model-,$(MODEL_CHECKS) $(MODEL_LONG) $(MODEL_FAULTS))

model: $(addprefix model-,$(MODEL_CHECKS))

model-long: MODEL_TIMEOUT = 5400
model-long: $(addprefix model-,$(MODEL_LONG))

model-faults: $(addprefix model-,$(MODEL_FAULTS))

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }

# Write the configured copy of a model and build its verifier
MODEL_BUILD_STEPS = \
	mkdir -p $(MODEL_BUILD); \
	cp $(MODEL_DIR)/$($*_MODEL) $(MODEL_BUILD)/$*.m; \
	for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting\#*=}; \
	  sed -i "s/^  $$name: .*;$$/  $$name: $$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name: $$value;$$" $(MODEL_BUILD)/$*.m \
	    || { echo "model: $*: constant $$name not found"; exit 1; }; \
	done; \
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m \
	  && $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread \
	  || { echo "model: $*: verifier build failed"; exit 1; }

# Run a configuration that must pass
$(addprefix model-,$(MODEL_CHECKS) $(MODEL_LONG)): model-%: model-tool
	@echo "model: $*: $($*_SET)"
	@$(MODEL_BUILD_STEPS); \
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $*: pass in $$seconds s, $$states"; \
	else \
	  echo "model: $*: FAIL (status $$status after $$seconds s), see $(MODEL_BUILD)/$*.log"; \
	  grep -A3 "error trace for\|not hit" $(MODEL_BUILD)/$*.log | head -20; \
	  exit 1; \
	fi

# Run a planted fault, which must be caught with its message
$(addprefix model-,$(MODEL_FAULTS)): model-%: model-tool
	@echo "model: $*: $($*_SET)"
	@$(MODEL_BUILD_STEPS); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qF "$($*_EXPECT)" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $*: caught ($($*_EXPECT)), trace in $(MODEL_BUILD)/$*.log"; \
	else \
	  echo "model: $*: FAIL, the planted fault was not caught (status $$status)"; \
	  exit 1; \
	fi
