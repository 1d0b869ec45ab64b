# Protocol models (Murphi, checked with rumur) and the reference vectors

MODEL_DIR := $(BUILD)/model

MODEL_THREADS := 2
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16

# Each run is a model file with some constants changed. The full link model is too large for
# rumur's liveness pass, so liveness runs on two smaller cuts of it.
MODEL_RUNS := link_safety link_live_stores link_live_resets landing_pipeline
link_safety_SET := LIVENESS=0
link_live_stores_SET := RESETS=1
link_live_resets_SET := STORES=2 PATTERNS=8
landing_pipeline_SET :=

# The rules as first planned, and a tighter latency limit, must still fail with these errors.
MODEL_COUNTEREXAMPLES := link_planned link_no_quiet link_no_again landing_planned landing_latency
link_planned_SET := LIVENESS=0 QUIET_AFTER_RESET=0 RESTART_AGAIN=0
link_planned_EXPECT := data 0 out of sequence
link_no_quiet_SET := LIVENESS=0 QUIET_AFTER_RESET=0
link_no_quiet_EXPECT := data 0 out of sequence
link_no_again_SET := LIVENESS=0 RESTART_AGAIN=0
link_no_again_EXPECT := data 0 out of sequence
landing_planned_SET := EMPTY_BUFFER_FIRST=0
landing_planned_EXPECT := header write buffer overflow
landing_latency_SET := LATENCY_LIMIT=5
landing_latency_EXPECT := token to publish above the limit

model: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).log) \
       $(foreach run,$(MODEL_COUNTEREXAMPLES),$(MODEL_DIR)/$(run).trace)
	@for run in $(MODEL_RUNS) $(MODEL_COUNTEREXAMPLES); do \
	  log=$(MODEL_DIR)/$$run.log; [ -f $$log ] || log=$(MODEL_DIR)/$$run.trace; \
	  printf '%-18s %s | %s\n' $$run \
	    "$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log)" \
	    "$$(grep -h -m1 'No error found\|Assertion failed.*' $$log | sed 's/^.*: //' | tr -d '\t')"; \
	done

$(MODEL_DIR)/link_%.m: model/link_protocol.m model/variant.py
	@mkdir -p $(MODEL_DIR)
	python3 model/variant.py $< $@ $($(notdir $(basename $@))_SET)

$(MODEL_DIR)/landing_%.m: model/landing_pipeline.m model/variant.py
	@mkdir -p $(MODEL_DIR)
	python3 model/variant.py $< $@ $($(notdir $(basename $@))_SET)

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $<
	gcc $(MODEL_CFLAGS) -o $@ $(MODEL_DIR)/$*.c -lpthread

# A model that finds an error or runs past five minutes fails the target.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout 300 $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@

$(MODEL_DIR)/%.trace: $(MODEL_DIR)/%.bin
	timeout 300 $< > $@.part 2>&1 || true
	grep -q 'Assertion failed.*$($(notdir $(basename $@))_EXPECT)' $@.part || { echo "$@: expected error not found"; exit 1; }
	mv $@.part $@

reference:
	python3 model/make_reference.py

reference-check:
	python3 model/make_reference.py --check

.PHONY: model reference reference-check
.PRECIOUS: $(MODEL_DIR)/link_%.m $(MODEL_DIR)/landing_%.m $(MODEL_DIR)/%.bin
