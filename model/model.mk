# Murphi models of the rewind protocol and the fetch pipeline (outside CI)
MODEL_BUILD := $(BUILD)/model
MODELS := grant_protocol fetch_pipeline
MODEL_THREADS ?= 8

.PHONY: model

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error or a deadlock, and timeout on five minutes.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout 300 $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	@grep -E "states, [0-9]+ rules fired" $@
