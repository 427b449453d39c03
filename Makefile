# ============================================================================
# Makefile  Build of the resequencer and its plane slice
# ============================================================================

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:
.PHONY: all ci clean FORCE

all: ci

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call content_stamp,stamp,inputs,command). The stamp is rewritten only
# when the sha256 of its input files or of the stage's command changes, so
# a stage is redone for new content and never for a new date alone. A
# missing input stops the build.
define content_stamp
	$(shell mkdir -p $(dir $(1)))$(file > $(1).command,$(3))
	@sha256sum $(2) $(1).command > $(1).list
	@sha256sum < $(1).list > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ----------------------------------------------------------------------------
# Levels and tools
# ----------------------------------------------------------------------------

include tools/tools.mk
include flow/common/gds.mk
include flow/plane_slice/stages.mk
-include flow/resequencer/stages.mk
-include model/model.mk
-include tests/checks.mk
-include tests/scan.mk
-include tests/coverage.mk
-include flow/checks/checks.mk
-include flow/handoff/notes.mk
-include flow/handoff/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 4
MUTANT_CORES  ?= 12

# Lock, design, bench, mutants and coverage of each level, each in a folder
# of its own. The mutants repeat the whole bench for every mutant, so they get
# most of the machine.
signoff-bench-plane_slice:
	$(SIGNOFF) run signoff/plane_slice.toml --only lock,design,bench,mutants,coverage -j $(MUTANT_CORES) --out build/signoff/plane_slice-bench

signoff-bench-resequencer:
	$(SIGNOFF) run signoff/resequencer.toml --only lock,design,bench,mutants,coverage -j $(MUTANT_CORES) --out build/signoff/resequencer-bench

# Constraints and taps before routing: the placed slice, the top's netlist
signoff-early-plane_slice: plane_slice-place
	$(SIGNOFF) run signoff/plane_slice.toml --early build/plane_slice/3_place.def -j $(SIGNOFF_CORES) --out build/signoff/plane_slice-early

signoff-early-resequencer: resequencer-synth plane_slice-abstract
	$(SIGNOFF) run signoff/resequencer.toml --early build/resequencer/synth/resequencer.v -j $(SIGNOFF_CORES) --out build/signoff/resequencer-early

CI_TARGETS += signoff-bench-plane_slice signoff-bench-resequencer
CI_TARGETS += signoff-early-plane_slice signoff-early-resequencer

# The slice to routed GDS, its scan shift and the check's failure on a
# broken chain, and the coverage of all runs. The top's route takes longer
# and is left to make signoff.
CI_TARGETS += plane_slice-final scan-shift-plane_slice scan-shift-fault coverage

.PHONY: signoff-bench-plane_slice signoff-bench-resequencer signoff-early-plane_slice signoff-early-resequencer

# Both levels from the committed files to GDS, then the whole sign-off run
# of each level, the slice first, and the project's own checks. Every step
# runs, and the target fails at the end if any of them failed.
SIGNOFF_SCRIPTS := resequencer-flat-timing scan-shift check-layout latency latency-netlist latency-table \
	four-state weak-points failover-runs coverage

# SIGNOFF_RECORD=--record makes the runs write their figures into
# runs/signoff.csv rather than compare them with it, for a run whose figures
# are to be committed.
SIGNOFF_RECORD ?=

signoff: plane_slice-final plane_slice-abstract resequencer-final
	@failed=""; \
	$(SIGNOFF) run signoff/plane_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || failed="$$failed plane_slice"; \
	$(SIGNOFF) run signoff/resequencer.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || failed="$$failed resequencer"; \
	for script in $(SIGNOFF_SCRIPTS); do $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every run completed; see each verdict above"

.PHONY: signoff

# ----------------------------------------------------------------------------
# Review pictures
# ----------------------------------------------------------------------------

# Scaled copies of the placed and routed layouts for runs/images, drawn by
# each level's picture stages
images: plane_slice-picture resequencer-picture plane_slice-final-picture resequencer-final-picture
	mkdir -p runs/images
	convert build/resequencer/layout/resequencer.png -resize 640x640 runs/images/resequencer_place.png
	convert build/plane_slice/plane_slice.png -resize 300x800 runs/images/plane_slice_place.png
	convert build/resequencer/final/resequencer.png -resize 640x640 runs/images/resequencer_route.png
	convert build/plane_slice/final/plane_slice.png -resize 300x800 runs/images/plane_slice_route.png

.PHONY: images

# ----------------------------------------------------------------------------
# Continuous integration and cleaning
# ----------------------------------------------------------------------------

ci: $(CI_TARGETS)

clean:
	rm -rf $(CLEAN_DIRS)

FORCE:
