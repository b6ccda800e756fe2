MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_LIMIT := 300
MODEL_THREADS := 4
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --colour off
MODEL_CC := cc -O2 -mcx16

# The pipeline model runs twice: with AW back-pressure and three writes on lane 0, and
# with walk faults and two writes a lane. Both in one run pass five minutes. Rumur's
# liveness proof is too slow for the first, which relies on the stuttering check.
PIPELINE_FAULTS := s/^  WALK_FAULTS: false;/  WALK_FAULTS: true;/;s/^  AW_STALLS: true;/  AW_STALLS: false;/;s/^  WRITES: 3;/  WRITES: 2;/;s/^  CHECK_PROGRESS: false;/  CHECK_PROGRESS: true;/

# The hub's LEAVE_DELAY is 4. Another value runs the pipeline model with it, for example
# make model-pipeline MODEL_LEAVE_DELAY=0.
MODEL_LEAVE_DELAY := 4
PIPELINE_DELAY := s/^  LEAVE_DELAY: 4;/  LEAVE_DELAY: $(MODEL_LEAVE_DELAY);/

# Stepping B0 runs the first configuration with the B0 bank arbiter. Two lanes hold off a fill for
# two cycles at most, so a second B0 run sets the wait limit to 1 to reach the forced fill.
PIPELINE_B0 := s/^  B0_ARBITER: false;/  B0_ARBITER: true;/
PIPELINE_B0_FORCED := $(PIPELINE_B0);s/^  FILL_WAIT_LIMIT: 4;/  FILL_WAIT_LIMIT: 1;/

# SEEDED FAULTS
# Each variant must end with the counterexample named here, which shows that the property
# behind it can fail.
SEEDED_MESSAGES := 1 2 3 4 5
SEEDED_PIPELINE := 1 2 3 4 5 6
seeded_messages_1 := reference to a free entry
seeded_messages_2 := write issued out of order or twice
seeded_messages_3 := replay translated by an entry of another page
seeded_messages_4 := deadlock
seeded_messages_5 := invariant "one matchable entry per page" failed
seeded_pipeline_1 := invariant "one matchable entry per page" failed
seeded_pipeline_2 := invariant "one matchable entry per page" failed
seeded_pipeline_3 := entry leaves while a lane holds a reference to it
seeded_pipeline_4 := write issued out of order or twice
seeded_pipeline_5 := replay buffer read and written in one cycle
seeded_pipeline_6 := deadlock

.PHONY: model model-tools model-messages model-pipeline model-pipeline-faults model-pipeline-b0 \
  model-pipeline-b0-forced model-seeded

model: model-messages model-pipeline model-pipeline-faults model-pipeline-b0 model-pipeline-b0-forced

model-tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

# $(1) run name, $(2) model, $(3) sed script, $(4) text the configured model must contain,
# $(5) deadlock detection, $(6) counterexample text, empty when none is expected
define run_model
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(3)' $(2) > $(MODEL_BUILD)/$(1).m
	grep -q '$(4)' $(MODEL_BUILD)/$(1).m
	$(MODEL_RUMUR) --deadlock-detection $(5) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep -E -e 'found|states,|cover |failed|violated|eadlock' $(MODEL_BUILD)/$(1).log | tail -n 40; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "$(1): ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ -z '$(6)' ]; then \
	  [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; \
	else \
	  [ $$status -ne 0 ] && grep -q -F '$(6)' $(MODEL_BUILD)/$(1).log \
	    && echo "$(1): counterexample found as expected" \
	    || { echo "$(1): expected the counterexample '$(6)'"; exit 1; }; \
	fi
endef

model-messages: model-tools
	$(call run_model,replay_messages,$(MODEL_SOURCE)/replay_messages.m,,FAULT_VARIANT: 0;,stuttering,)

model-pipeline: model-tools
	$(call run_model,replay_pipeline,$(MODEL_SOURCE)/replay_pipeline.m,$(PIPELINE_DELAY),LEAVE_DELAY: $(MODEL_LEAVE_DELAY);,stuttering,)

model-pipeline-faults: model-tools
	$(call run_model,replay_pipeline_faults,$(MODEL_SOURCE)/replay_pipeline.m,$(PIPELINE_FAULTS);$(PIPELINE_DELAY),WALK_FAULTS: true;,stuttering,)

model-pipeline-b0: model-tools
	$(call run_model,replay_pipeline_b0,$(MODEL_SOURCE)/replay_pipeline.m,$(PIPELINE_B0);$(PIPELINE_DELAY),B0_ARBITER: true;,stuttering,)

model-pipeline-b0-forced: model-tools
	$(call run_model,replay_pipeline_b0_forced,$(MODEL_SOURCE)/replay_pipeline.m,$(PIPELINE_B0_FORCED);$(PIPELINE_DELAY),FILL_WAIT_LIMIT: 1;,stuttering,)

model-seeded: $(SEEDED_MESSAGES:%=model-seeded-messages-%) $(SEEDED_PIPELINE:%=model-seeded-pipeline-%)

model-seeded-messages-%: model-tools
	$(call run_model,seeded_messages_$*,$(MODEL_SOURCE)/replay_messages.m,s/^  FAULT_VARIANT: 0;/  FAULT_VARIANT: $*;/,FAULT_VARIANT: $*;,stuttering,$(seeded_messages_$*))

model-seeded-pipeline-%: model-tools
	$(call run_model,seeded_pipeline_$*,$(MODEL_SOURCE)/replay_pipeline.m,s/^  FAULT_VARIANT: 0;/  FAULT_VARIANT: $*;/,FAULT_VARIANT: $*;,stuttering,$(seeded_pipeline_$*))
