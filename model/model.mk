# Murphi models of the SA cache protocol and pipeline (make model)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300
MODEL_NAMES := sac_protocol sac_pipeline

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-selftest

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)
	@grep -H "states, .* rules fired" $^
	@grep -H "wall clock" $^

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, apt-get install rumur"; exit 1; }
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits 0 only when it found no error and hit every cover. The
# closing lines are required as well, so a crash or a cut log never passes.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(abspath $<) > $@.tmp 2>&1; status=$$?; \
	echo "wall clock: $$(( $$(date +%s) - start )) s" >> $@.tmp; \
	if [ $$status -eq 124 ]; then echo "$*: timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: verifier exit $$status, see $@.tmp"; exit 1; fi; \
	grep -q "No error found" $@.tmp || { echo "$*: no verdict in $@.tmp"; exit 1; }; \
	grep -q "states, .* rules fired" $@.tmp || { echo "$*: no state count in $@.tmp"; exit 1; }; \
	mv $@.tmp $@

# Each mutant takes out one rule that a counterexample made necessary, and the
# verifier must then report an error.
MUTANT_protocol_fill_hold := s/return wb_pending(x) | exists w: way_t do holds(w, x) end;/return exists w: way_t do holds(w, x) end;/
MUTANT_protocol_invalid_way := s/!lines\[w\].valid [&] free(w)/!lines[w].valid/
MUTANT_pipeline_p1_correction := s/^    correct(p1, u);$$//
MUTANT_pipeline_free_correction := s/if u.miss_free [&] s.miss_hit/if false \& s.miss_hit/
MODEL_MUTANTS := protocol_fill_hold protocol_invalid_way pipeline_p1_correction pipeline_free_correction

define run_mutant
	@set -e; \
	target=$(abspath $(MODEL_BUILD))/mutants/$(1); \
	source=$(MODEL_DIR)/sac_$(firstword $(subst _, ,$(1))).m; \
	sed '$(MUTANT_$(1))' $$source > $$target.m; \
	if cmp -s $$source $$target.m; then echo "$(1): edit did not apply"; exit 1; fi; \
	$(RUMUR) --threads $(MODEL_THREADS) --output $$target.c $$target.m; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$target.bin $$target.c -lpthread; \
	status=0; timeout $(MODEL_TIMEOUT) $$target.bin > $$target.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "error trace for the error" $$target.log; then \
	  echo "$(1): no counterexample, verifier exit $$status"; exit 1; \
	fi; \
	echo "$(1): caught: $$(grep -m1 -A2 'error trace for the error' $$target.log | tail -1 | sed 's/^[[:space:]]*//')"

endef

model-selftest:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, apt-get install rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/mutants
	$(foreach mutant,$(MODEL_MUTANTS),$(call run_mutant,$(mutant)))
