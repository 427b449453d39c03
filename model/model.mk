# ============================================================================
# model.mk  Build and run the protocol models
# ============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
MODEL_TIMEOUT := 300
MODEL_THREADS ?= 3

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16 -std=gnu11

# ----------------------------------------------------------------------------
# Model configurations
# ----------------------------------------------------------------------------

# Constants of messages.m set by each configuration
MODEL_SET_faults := FAULT_PLANE_DOWN=0
MODEL_SET_down   := CELLS=3 FAULT_CELL_LOSS=0 FAULT_ROUND_JUMP=0
MODEL_SET_single := SOURCES=1 CELLS=6 FAULT_CELL_LOSS=0 FAULT_ROUND_JUMP=0 DOWN_PLANE=0 \
                    LATE_LIMIT=7
MODEL_SET_pair   := SOURCES=1 PLANES=2 CELLS=7 QUEUE_DEPTH=7 FAULT_CELL_LOSS=0 FAULT_ROUND_JUMP=0 \
                    DOWN_PLANE=0 LATE_LIMIT=7
MODEL_SET_take   := SOURCES=1 CELLS=6 FAULT_CELL_LOSS=0 FAULT_ROUND_JUMP=0 DOWN_PLANE=0
MODEL_SET_stall  := SOURCES=1 PLANES=2 CELLS=7 QUEUE_DEPTH=7 FAULTS=2 FAULT_ROUND_JUMP=0 DOWN_PLANE=0 \
                    LATE_LIMIT=7
MODEL_SET_keep   := SOURCES=1 CELLS=6 FAULTS=3 FAULT_ROUND_JUMP=0 DOWN_PLANE=0 \
                    DOWN_TIMES=2 KEEP_ON_RECOVERY=1 SHORT_OUTAGE=0 LATE_LIMIT=7

# Mutants, each with the configuration that shows its check failing.
# Mutant 17 is not caught and stays listed as a miss.
MODEL_MUTANTS := 1:faults 2:faults 3:down 4:pair 5:keep 6:single 7:pair 10:keep \
                 11:pair 12:take 13:stall 14:keep 15:keep 16:keep 17:faults \
                 18:pair 19:take

MODEL_RUNS    := messages-faults messages-down messages-single \
                 messages-keep messages-pair messages-take messages-stall pipeline
MODEL_FAULTS  := $(foreach m,$(MODEL_MUTANTS),mutant$(subst :,-,$(m)))

.PHONY: model model-mutants model-tools
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; \
	  exit 1; }

# Each setting must replace exactly one constant line
define model_configure
	@mkdir -p $(MODEL_BUILD)
	cp $< $@.tmp
	for setting in $(2); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i -e "s/^\(  $$name *: \)[-0-9]*;/\1$$value;/" $@.tmp; \
	  test "$$(grep -c "^  $$name *: $$value;" $@.tmp)" = 1 || { \
	    echo "model: $$name not set in $@" >&2; exit 1; }; \
	done
	mv $@.tmp $@
endef

$(MODEL_BUILD)/messages-%.m: $(MODEL_DIR)/messages.m
	$(call model_configure,$*,$(MODEL_SET_$*))

$(MODEL_BUILD)/mutant%.m: $(MODEL_DIR)/messages.m
	$(call model_configure,$*,MUTANT=$(firstword $(subst -, ,$*)) \
	  $(MODEL_SET_$(lastword $(subst -, ,$*))))

$(MODEL_BUILD)/pipeline.m: $(MODEL_DIR)/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

# ----------------------------------------------------------------------------
# Generate and compile each verifier
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Run with a time limit
# ----------------------------------------------------------------------------

# A run that times out or ends without the verifier's pass line fails
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model: $* (limit $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(abspath $<) > $@.tmp 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E '^[[:space:]]+[0-9]+ states,' $@.tmp | tail -1; \
	echo "model: $* took $$((end - start)) s, exit $$status"; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAIL, time limit reached" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then \
	  grep -E 'Assertion failed|deadlock' $@.tmp >&2; \
	  echo "model: $* FAIL, see $@.tmp" >&2; exit 1; fi; \
	mv $@.tmp $@

# A mutant passes when its verifier finds an error inside the time limit
$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.verifier
	@echo "model: $* (limit $(MODEL_TIMEOUT) s, must fail)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(abspath $<) > $@.tmp 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E '^[[:space:]]+[0-9]+ states,' $@.tmp | tail -1; \
	echo "model: $* took $$((end - start)) s, exit $$status"; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAIL, time limit reached" >&2; exit 1; fi; \
	if grep -q 'No error found' $@.tmp; then \
	  echo "model: $* FAIL, mutant not caught" >&2; exit 1; fi; \
	if ! grep -q 'error(s) found' $@.tmp; then \
	  echo "model: $* FAIL, no error trace, see $@.tmp" >&2; exit 1; fi; \
	grep -E 'Assertion failed|deadlock' $@.tmp | head -1; \
	mv $@.tmp $@

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_RUNS)))
	@echo "model: PASS"

model-mutants: $(addprefix $(MODEL_BUILD)/,$(addsuffix .caught,$(MODEL_FAULTS)))
	@echo "model: every mutant caught"
