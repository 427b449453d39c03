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
MODEL_SET_faults  := FAULT_PLANE_DOWN=0
MODEL_SET_down    := CELLS=3 FAULT_CELL_LOSS=0 FAULT_ROUND_JUMP=0
MODEL_SET_single  := SOURCES=1 CELLS=6 FAULT_CELL_LOSS=0 FAULT_ROUND_JUMP=0 DOWN_PLANE=0 \
                     LATE_LIMIT=7
MODEL_SET_pair    := SOURCES=1 PLANES=2 CELLS=7 QUEUE_DEPTH=7 FAULT_CELL_LOSS=0 FAULT_ROUND_JUMP=0 \
                     DOWN_PLANE=0 LATE_LIMIT=7
MODEL_SET_take    := SOURCES=1 CELLS=6 FAULT_CELL_LOSS=0 FAULT_ROUND_JUMP=0 DOWN_PLANE=0
MODEL_SET_stall   := SOURCES=1 PLANES=2 CELLS=7 QUEUE_DEPTH=7 FAULTS=2 FAULT_ROUND_JUMP=0 DOWN_PLANE=0 \
                     LATE_LIMIT=7
MODEL_SET_keep    := SOURCES=1 CELLS=6 FAULTS=3 FAULT_ROUND_JUMP=0 DOWN_PLANE=0 \
                     DOWN_TIMES=2 KEEP_ON_RECOVERY=1 SHORT_OUTAGE=0 LATE_LIMIT=7
MODEL_SET_forward := SOURCES=1 CELLS=6 FAULT_CELL_LOSS=0 FAULT_PLANE_DOWN=0 JUMP_ROUNDS=5 LATE_LIMIT=7
MODEL_SET_reset   := SOURCES=1 CELLS=6 FAULT_PLANE_DOWN=0 FAULT_ROUND_JUMP=0 START_RESET=1 LATE_LIMIT=7
MODEL_SET_restart := $(MODEL_SET_reset) NO_TIMEOUT=1 FIRST_LOSS=1

# The same with a resequencing timeout longer than the plane skew
MODEL_SET_take_long    := $(MODEL_SET_take) LONG_TIMEOUT=1
MODEL_SET_forward_long := $(MODEL_SET_forward) LONG_TIMEOUT=1

# keep with the one flag more that the design gives there
MODEL_SET_keep_slack   := $(MODEL_SET_keep) OVERFLAG_LIMIT=2

# Time limits in seconds above the default, by configuration
MODEL_TIMEOUT_down   := 1200
MODEL_TIMEOUT_faults := 900

# Mutants, each with a configuration that the design passes. Mutants 8, 9,
# 12 and 19 reach no check in these and are run apart.
MODEL_MUTANTS := 1:faults 2:faults 3:down 4:pair 5:keep_slack 6:single 7:pair \
                 10:keep_slack 11:pair 13:stall 14:keep_slack 15:keep_slack \
                 16:keep_slack 17:faults 18:pair 20:restart 21:reset 22:keep_slack \
                 23:single 24:stall 25:stall 26:keep_slack 27:keep_slack 28:pair \
                 29:forward_long 30:pair

MODEL_RUNS    := messages-faults messages-down messages-single \
                 messages-keep messages-pair messages-take messages-stall \
                 messages-take_long messages-forward messages-forward_long \
                 messages-keep_slack messages-reset messages-restart pipeline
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

# Limit of a run, from the configuration named last in its stem
model_limit = $(or $(MODEL_TIMEOUT_$(lastword $(subst -, ,$(1)))),$(MODEL_TIMEOUT))

# A run that times out or ends without the verifier's pass line fails
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model: $* (limit $(call model_limit,$*) s)"
	@start=$$(date +%s); \
	timeout $(call model_limit,$*) $(abspath $<) > $@.tmp 2>&1; status=$$?; \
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
	@echo "model: $* (limit $(call model_limit,$*) s, must fail)"
	@start=$$(date +%s); \
	timeout $(call model_limit,$*) $(abspath $<) > $@.tmp 2>&1; status=$$?; \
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
