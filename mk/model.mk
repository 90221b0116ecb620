# protocol models, run outside CI

MODEL_DIR := $(BUILD)/model
MODEL_SOURCES := model/murphi
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

# the message model's bound is Rumur's, in steps from reset; the pipeline's are core cycles from reset, kept in its
# state; each run stays under the time limit
MESSAGES_BOUND ?= 16
PIPELINE_CYCLES ?= 5
PORT_CYCLES ?= 7

# a bounded pipeline run ends every path at its cycle bound, where no rule is enabled, so Rumur's deadlock check is
# off there; the complete run keeps it
BOUNDED_RUMUR = $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off

.PHONY: model model-rumur model-messages model-messages-small model-pipeline model-pipeline-record model-pipeline-port \
  model-pipeline-drain

model: model-messages model-messages-small model-pipeline model-pipeline-record model-pipeline-port model-pipeline-drain

model-rumur:
	command -v $(RUMUR) > /dev/null || apt-get install -y rumur

# a bounded run cannot decide a liveness property, so the bounded copies drop it
$(MODEL_DIR)/frame_messages.bounded.m: $(MODEL_SOURCES)/frame_messages.m
	mkdir -p $(MODEL_DIR)
	sed -e '/^liveness/,$$d' $< > $@

# one lane and one destination, explored completely with the liveness property
$(MODEL_DIR)/frame_messages.small.m: $(MODEL_SOURCES)/frame_messages.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  LANES: 2;/  LANES: 1;/' -e 's/^  DESTS: 2;/  DESTS: 1;/' $< > $@

# every input, bounded below the first pass on full (cycle 7), so its cover goes
$(MODEL_DIR)/destination_pipeline.bounded.m: $(MODEL_SOURCES)/destination_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e '/^liveness/,$$d' -e '/cover "pass on full"/d' -e 's/^  CYCLES: [0-9]*;/  CYCLES: $(PIPELINE_CYCLES);/' $< > $@

# one quarter, so that a dropped-run record forms within the bound
$(MODEL_DIR)/destination_pipeline.record.m: $(MODEL_DIR)/destination_pipeline.bounded.m
	sed -e 's/^  QUARTERS: 2;/  QUARTERS: 1;/' $< > $@

# the lane port's rule: deep enough for a pass on full, which must be reached, without the inputs that cannot
# change what a port does (back-pressure, failed frames) and without CONTROL writes
$(MODEL_DIR)/destination_pipeline.port.m: $(MODEL_SOURCES)/destination_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e '/^liveness/,$$d' -e 's/^  CYCLES: [0-9]*;/  CYCLES: $(PORT_CYCLES);/' \
	  -e 's/^  BACK_PRESSURE: true;/  BACK_PRESSURE: false;/' -e 's/^  CONTROL_WRITES: true;/  CONTROL_WRITES: false;/' \
	  -e 's/^  FAILED_FRAMES: true;/  FAILED_FRAMES: false;/' $< > $@

# one destination, lane 0 sending two frames and lane 1 three, explored completely with the liveness property; a pass
# on full must be reached
$(MODEL_DIR)/destination_pipeline.drain.m: $(MODEL_SOURCES)/destination_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  DESTS: 2;/  DESTS: 1;/' -e 's/^  CYCLES: [0-9]*;/  CYCLES: 0;/' \
	  -e 's/^  LANE0_FRAMES: 0;/  LANE0_FRAMES: 2;/' -e 's/^  LANE1_FRAMES: 0;/  LANE1_FRAMES: 3;/' \
	  -e 's/^  BACK_PRESSURE: true;/  BACK_PRESSURE: false;/' -e 's/^  CONTROL_WRITES: true;/  CONTROL_WRITES: false;/' \
	  -e 's/^  FAILED_FRAMES: true;/  FAILED_FRAMES: false;/' $< > $@

$(MODEL_DIR)/frame_messages.bounded: $(MODEL_DIR)/frame_messages.bounded.m | model-rumur
	$(RUMUR) --threads $(MODEL_THREADS) --bound $(MESSAGES_BOUND) --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_DIR)/frame_messages.small: $(MODEL_DIR)/frame_messages.small.m | model-rumur
	$(RUMUR) --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_DIR)/destination_pipeline.drain: $(MODEL_DIR)/destination_pipeline.drain.m | model-rumur
	$(RUMUR) --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_DIR)/destination_pipeline.%: $(MODEL_DIR)/destination_pipeline.%.m | model-rumur
	$(BOUNDED_RUMUR) --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

# the verifier exits non-zero on an error or counterexample, and an uncovered cover counts as an error; the summary
# line is checked as well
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

model-pipeline-port: $(MODEL_DIR)/destination_pipeline.port
	timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1
	grep -q 'No error found' $<.log

model-pipeline-drain: $(MODEL_DIR)/destination_pipeline.drain
	timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1
	grep -q 'No error found' $<.log
