# murphi models of the credit protocol, run outside ci
MODEL_BUILD := build/model
MODEL_NAMES := credit_messages credit_pipeline
MODEL_BINS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_LOGS := $(addsuffix .log,$(MODEL_BINS))
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

.PHONY: model
model: $(MODEL_LOGS)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BINS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on any error; the timeout fails a run that grows too long
$(MODEL_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@rm -f $@
	timeout $(MODEL_SECONDS) $< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	@grep -q 'No error found' $@.run
	@grep -E 'states,|No error' $@.run
	@mv $@.run $@
