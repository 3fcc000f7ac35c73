RUMUR ?= rumur
MODEL_BUILD := build/model
MODEL_THREADS := 2
RUMUR_FLAGS := --quiet --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off
MODEL_CFLAGS := -O2 -mcx16

# The bank model runs twice, once with probes, limit writes and ticks on one
# rule and once with hits and clears on two rules.
MODEL_RUNS := ring_handshake bank_probes bank_crossings

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)
	@grep -h "states, .* rules fired" $^

$(MODEL_BUILD)/ring_handshake.m: model/ring_handshake.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/bank_probes.m: model/bank_pipeline.m
	@mkdir -p $(@D)
	grep -q "^  PROBES: true;" $<
	cp $< $@

$(MODEL_BUILD)/bank_crossings.m: model/bank_pipeline.m
	@mkdir -p $(@D)
	grep -q "^  PROBES: true;" $<
	sed "s/^  PROBES: true;/  PROBES: false;/" $< > $@

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a verifier that finds an error or leaves a cover unhit exits non-zero
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$< > $@.out 2>&1 || { grep -v "states explored\|liveness constraints" $@.out | tail -n 60; exit 1; }
	grep -q "No error found" $@.out
	mv $@.out $@
