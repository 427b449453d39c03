# ============================================================================
# model.mk  Build and run the protocol models
# ============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
MODEL_RUNS    := messages-faults messages-down0 messages-down1 messages-down2 pipeline
MODEL_TIMEOUT := 300

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16 -std=gnu11

.PHONY: model model-tools
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; \
	  exit 1; }

# ----------------------------------------------------------------------------
# Model configurations
# ----------------------------------------------------------------------------

# The message model runs once with a lost cell or a round jump, and once for
# each plane that goes down, to stay inside the time limit.
$(MODEL_BUILD)/messages-faults.m: $(MODEL_DIR)/messages.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FAULT_PLANE_DOWN : 1;/  FAULT_PLANE_DOWN : 0;/' $< > $@
	grep -q '^  FAULT_PLANE_DOWN : 0;' $@

$(MODEL_BUILD)/messages-down%.m: $(MODEL_DIR)/messages.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FAULT_CELL_LOSS  : 1;/  FAULT_CELL_LOSS  : 0;/' \
	    -e 's/^  FAULT_ROUND_JUMP : 1;/  FAULT_ROUND_JUMP : 0;/' \
	    -e 's/^  DOWN_PLANE       : -1;/  DOWN_PLANE       : $*;/' $< > $@
	grep -q '^  FAULT_CELL_LOSS  : 0;' $@
	grep -q '^  FAULT_ROUND_JUMP : 0;' $@
	grep -q '^  DOWN_PLANE       : $*;' $@

$(MODEL_BUILD)/pipeline.m: $(MODEL_DIR)/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

# ----------------------------------------------------------------------------
# Generate and compile each verifier
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Run with a time limit
# ----------------------------------------------------------------------------

# A run that times out or ends without the verifier's pass line fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model: $* (limit $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $@.tmp 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E '^[[:space:]]+[0-9]+ states,' $@.tmp | tail -1; \
	echo "model: $* took $$((end - start)) s, exit $$status"; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAIL, time limit reached" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then \
	  grep -A3 'error trace for' $@.tmp >&2; \
	  echo "model: $* FAIL, see $@.tmp" >&2; exit 1; fi; \
	mv $@.tmp $@

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_RUNS)))
	@echo "model: PASS"
