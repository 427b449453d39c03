# ============================================================================
# tools.mk  Team tools and their command lines
# ============================================================================

SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= laypnr
SIM_TOOL     ?= poppy
EQUIV_TOOL   ?= eqcheck
TOOL_THREADS ?= 4
PNR_THREADS  ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call SYNTH_RUN,top,sources,sdc,black boxes,output folder,macros,dont use)
# writes TOP.v, cells.rpt, flavors.rpt, results.rpt, paths.rpt, stages/ and
# synth.log into the output folder.
SYNTH_RUN = mkdir -p $(5) && \
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOXES='$(4)' \
	SYNTH_OUT='$(5)' SYNTH_MACROS='$(6)' SYNTH_DONT_USE='$(7)' SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(5)/synth.log 2>&1 \
	|| { tail -20 $(5)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# $(call PNR_RUN,script,log); the stage's settings come from the environment.
# The layout scripts source tools/hooks/POINT.tcl for the tool's own steps.
LAYOUT_HOOK_FILES := $(wildcard tools/hooks/*.tcl)
PNR_RUN = LAYOUT_HOOKS=tools/hooks $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# $(call PNR_TRY,script): the same command without the log and the failure
# handling, for checks that expect a stage to fail.
PNR_TRY = LAYOUT_HOOKS=tools/hooks $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit $(1)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call SIM_RUN,file list,top,seed,log); four states, on one thread
SIM_THREADS ?= 1
SIM_RUN = $(SIM_TOOL) sim --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 \
	|| { tail -20 $(4); exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call EQUIV_RUN,top,sources,placed database,stages,output folder,macros,clocks,
# constants,removed ports,black boxes); see tools/equiv.sh.
EQUIV_RUN = EQUIV_TOP='$(1)' EQUIV_SOURCES='$(2)' EQUIV_LAYOUT='$(3)' EQUIV_STAGES='$(4)' \
	EQUIV_OUT='$(5)' EQUIV_MACROS='$(6)' EQUIV_CLOCKS='$(7)' EQUIV_CONSTANTS='$(8)' \
	EQUIV_REMOVED='$(9)' EQUIV_BLACKBOXES='$(10)' EQUIV_THREADS=$(TOOL_THREADS) \
	SYNTH_TOOL=$(SYNTH_TOOL) PNR_TOOL=$(PNR_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) \
	bash tools/equiv.sh
