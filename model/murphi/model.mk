# model checking of the fill, evict and read ordering (needs rumur)

MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODELS := rwp_messages rwp_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# the pipeline model trades memory for speed
RUMUR_FLAGS_rwp_messages :=
RUMUR_FLAGS_rwp_pipeline := --pack-state off

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%) $(MODELS:%=$(MODEL_BUILD)/%.c)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# a checker that finds an error, a deadlock or runs out of time fails
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) ./$< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep -E "states, .* rules fired" $@
