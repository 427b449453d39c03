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
# a stage is redone for new content and never for a new date alone.
define content_stamp
	$(shell mkdir -p $(dir $(1)))$(file > $(1).command,$(3))
	@{ sha256sum $(2) $(1).command; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ----------------------------------------------------------------------------
# Levels and tools
# ----------------------------------------------------------------------------

include tools/tools.mk
include flow/plane_slice/stages.mk
-include flow/resequencer/stages.mk
-include model/model.mk

# ----------------------------------------------------------------------------
# Continuous integration and cleaning
# ----------------------------------------------------------------------------

ci: $(CI_TARGETS)

clean:
	rm -rf $(CLEAN_DIRS)

FORCE:
