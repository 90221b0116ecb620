# protocol models, run outside CI

MODEL_DIR := $(BUILD)/model
MODEL_SOURCES := model/murphi
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

# depth bounds in rules fired from reset; each run stays under the time limit
MESSAGES_BOUND ?= 16
PIPELINE_BOUND ?= 6

.PHONY: model model-rumur model-messages model-messages-small model-pipeline model-pipeline-record

model: model-messages model-messages-small model-pipeline model-pipeline-record

model-rumur:
	command -v $(RUMUR) > /dev/null || apt-get install -y rumur

# a bounded run cannot decide a liveness property, so the bounded copies drop it
$(MODEL_DIR)/%.bounded.m: $(MODEL_SOURCES)/%.m
	mkdir -p $(MODEL_DIR)
	sed -e '/^liveness/,$$d' $< > $@

# one lane and one destination, explored completely with the liveness property
$(MODEL_DIR)/frame_messages.small.m: $(MODEL_SOURCES)/frame_messages.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  LANES: 2;/  LANES: 1;/' -e 's/^  DESTS: 2;/  DESTS: 1;/' $< > $@

# one quarter, so that a dropped-run record forms within the depth bound
$(MODEL_DIR)/destination_pipeline.record.m: $(MODEL_DIR)/destination_pipeline.bounded.m
	sed -e 's/^  QUARTERS: 2;/  QUARTERS: 1;/' $< > $@

$(MODEL_DIR)/frame_messages.bounded: $(MODEL_DIR)/frame_messages.bounded.m | model-rumur
	$(RUMUR) --threads $(MODEL_THREADS) --bound $(MESSAGES_BOUND) --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_DIR)/frame_messages.small: $(MODEL_DIR)/frame_messages.small.m | model-rumur
	$(RUMUR) --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_DIR)/destination_pipeline.bounded: $(MODEL_DIR)/destination_pipeline.bounded.m | model-rumur
	$(RUMUR) --threads $(MODEL_THREADS) --bound $(PIPELINE_BOUND) --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_DIR)/destination_pipeline.record: $(MODEL_DIR)/destination_pipeline.record.m | model-rumur
	$(RUMUR) --threads $(MODEL_THREADS) --bound $(PIPELINE_BOUND) --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

# the verifier exits non-zero on an error or counterexample; the summary line is checked as well
model-messages: $(MODEL_DIR)/frame_messages.bounded
	timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1
	grep -q 'No error found' $<.log

model-messages-small: $(MODEL_DIR)/frame_messages.small
	timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1
	grep -q 'No error found' $<.log

model-pipeline: $(MODEL_DIR)/destination_pipeline.bounded
	timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1
	grep -q 'No error found' $<.log

model-pipeline-record: $(MODEL_DIR)/destination_pipeline.record
	timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1
	grep -q 'No error found' $<.log
