# ============================================================================
# checks.mk  Grant-to-output latency and four-state checks of the RTL
# ============================================================================

# CHECKS_RTL may name a copy of the RTL folder, so that a check can be shown
# to fail on a changed design without touching rtl/.
CHECKS_RTL ?= rtl
CHECKS_OUT ?= build/checks

CHECKS_DESIGN := $(patsubst rtl/%,$(CHECKS_RTL)/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))
CHECKS_MODELS := macros/fakeram_256x128.v macros/fakeram7_256x32.v macros/fakeregfile_64x64.v \
	sim/ICGx1_ASAP7_75t_R.v

CLEAN_DIRS += build/checks

.PHONY: latency four-state

# $(call check_files,file list,bench)
define check_files
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(CHECKS_MODELS) $(CHECKS_DESIGN) $(2) > $(1)
endef

# ----------------------------------------------------------------------------
# Grant-to-output latency of every plane
# ----------------------------------------------------------------------------

latency:
	$(call check_files,$(CHECKS_OUT)/latency.f,tests/latency_tb.sv)
	$(call SIM_RUN,$(CHECKS_OUT)/latency.f,latency_tb,1,$(CHECKS_OUT)/latency.log)
	@grep -E '^plane [0-7] ' $(CHECKS_OUT)/latency.log
	@grep -E '^latency: every plane [0-9]+ cycles$$' $(CHECKS_OUT)/latency.log

# ----------------------------------------------------------------------------
# No unknown output after reset
# ----------------------------------------------------------------------------

four-state:
	$(call check_files,$(CHECKS_OUT)/four_state.f,tests/four_state_tb.sv)
	$(call SIM_RUN,$(CHECKS_OUT)/four_state.f,four_state_tb,1,$(CHECKS_OUT)/four_state.log)
	@grep -E '^four-state: no unknown output after reset$$' $(CHECKS_OUT)/four_state.log

CI_TARGETS += latency four-state
