# ============================================================================
# checks.mk  Own layout checks and the sign-off feed points of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The checks read the routed layouts. LAYOUT_STAGE=place takes the placed
# ones instead, and every path may also be given on its own.
LAYOUT_STAGE ?= final
ifeq ($(LAYOUT_STAGE),place)
LAYOUT_SLICE_DEF ?= build/plane_slice/3_place.def
LAYOUT_TOP_DEF   ?= build/resequencer/layout/3_place.def
else ifeq ($(LAYOUT_STAGE),final)
LAYOUT_SLICE_DEF ?= build/plane_slice/final/6_final.def
LAYOUT_TOP_DEF   ?= build/resequencer/final/6_final.def
else
$(error LAYOUT_STAGE is place or final, not $(LAYOUT_STAGE))
endif

LAYOUT_SLICE_LEF ?= build/plane_slice/abstract/plane_slice.lef
LAYOUT_SLICE_LIB ?= build/plane_slice/abstract/plane_slice_$(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(IR_CORNER)))).lib
LAYOUT_SOURCES   ?= signoff/resequencer_power.toml
LAYOUT_SRAMS     := fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
LAYOUT_SRAM_LEFS := $(foreach sram,$(LAYOUT_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)
LAYOUT_SRAM_LIBS := $(foreach sram,$(LAYOUT_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)

LAYOUT_OUT     ?= build/checks-layout
LAYOUT_IR       = $(LAYOUT_OUT)/ir
LAYOUT_STAMPS   = $(LAYOUT_OUT)/stamps
LAYOUT_THREADS ?= 4
LAYOUT_OPENROAD = $(OPENROAD) -threads $(LAYOUT_THREADS) -no_splash -exit
LAYOUT_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
LAYOUT_COMMA   := ,

# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------

# The channel may differ from its nominal width by one M5 pitch, by which a
# slice moves to put its pins on the top's tracks. An empty drop budget is
# taken from the level's sign-off limits.
UTILIZATION_BAR   ?= 54.0
SLICE_COUNT       ?= 8
CHANNEL_NOMINAL   ?= 10.0
CHANNEL_TOLERANCE ?= 0.048
CHANNEL_MAX       ?= 12.0
SLVT_BAR          ?= 32.0
IR_CORNER         ?= TT
IR_SUPPLY         ?= 0.7
IR_SLICE_BUDGET   ?=
IR_TOP_BUDGET     ?=

CLEAN_DIRS += build/checks-layout

.PHONY: check-layout check-utilization check-channels check-slvt check-slvt-plane_slice \
	check-slvt-resequencer check-ir power-sources check-layout-faults

# $(call layout_check,name,script,environment) runs one check in the open
# tool and prints its report. A run that ends without a report fails,
# whatever its exit code.
define layout_check
	@mkdir -p $(LAYOUT_OUT)
	@rm -f $(LAYOUT_OUT)/$(1).rpt
	@$(3) LAYOUT_REPORT=$(LAYOUT_OUT)/$(1).rpt $(LAYOUT_OPENROAD) flow/checks/$(2) \
		> $(LAYOUT_OUT)/$(1).log 2>&1; status=$$?; \
	if [ -s $(LAYOUT_OUT)/$(1).rpt ]; then cat $(LAYOUT_OUT)/$(1).rpt; \
	else tail -5 $(LAYOUT_OUT)/$(1).log; echo "$(1): no report (log $(LAYOUT_OUT)/$(1).log)"; status=1; fi; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# All four checks
# ----------------------------------------------------------------------------

# Every check runs, so that one failure does not hide another.
check-layout:
	@failed=""; \
	for check in utilization channels slvt ir; do \
		$(LAYOUT_MAKE) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "layout checks failed:$$failed"; exit 1; fi; \
	echo "layout checks: all four pass"

# ----------------------------------------------------------------------------
# Slice utilization
# ----------------------------------------------------------------------------

check-utilization:
	$(call layout_check,utilization,utilization.tcl,LAYOUT_DEF=$(LAYOUT_SLICE_DEF) \
		LAYOUT_LEFS='$(LAYOUT_SRAM_LEFS)' UTILIZATION_BAR=$(UTILIZATION_BAR))

# ----------------------------------------------------------------------------
# Channels between the slices
# ----------------------------------------------------------------------------

check-channels:
	$(call layout_check,channels,channels.tcl,LAYOUT_DEF=$(LAYOUT_TOP_DEF) \
		LAYOUT_LEFS=$(LAYOUT_SLICE_LEF) SLICE_MASTER=plane_slice SLICE_COUNT=$(SLICE_COUNT) \
		CHANNEL_NOMINAL=$(CHANNEL_NOMINAL) CHANNEL_TOLERANCE=$(CHANNEL_TOLERANCE) CHANNEL_MAX=$(CHANNEL_MAX))

# ----------------------------------------------------------------------------
# SLVT share of each level
# ----------------------------------------------------------------------------

check-slvt:
	@status=0; \
	$(LAYOUT_MAKE) check-slvt-plane_slice || status=1; \
	$(LAYOUT_MAKE) check-slvt-resequencer || status=1; \
	exit $$status

check-slvt-plane_slice:
	$(call layout_check,slvt_plane_slice,slvt.tcl,LAYOUT_DEF=$(LAYOUT_SLICE_DEF) \
		LAYOUT_LEFS='$(LAYOUT_SRAM_LEFS)' SLVT_BAR=$(SLVT_BAR))

check-slvt-resequencer:
	$(call layout_check,slvt_resequencer,slvt.tcl,LAYOUT_DEF=$(LAYOUT_TOP_DEF) \
		LAYOUT_LEFS=$(LAYOUT_SLICE_LEF) SLVT_BAR=$(SLVT_BAR))

# ----------------------------------------------------------------------------
# Supply points of the top and the sign-off feed points
# ----------------------------------------------------------------------------

LAYOUT_POINTS_CMD = LAYOUT_DEF=$(LAYOUT_TOP_DEF) LAYOUT_LEFS=$(LAYOUT_SLICE_LEF) \
	STRAP_LAYERS='M8 M9' SLICE_MASTER=plane_slice SLICE_SUPPLY_LAYER=M6 \
	SUPPLY_POINTS=$(LAYOUT_IR)/supply_points.txt \
	$(LAYOUT_OPENROAD) flow/checks/supply_points.tcl > $(LAYOUT_IR)/supply_points.log 2>&1 \
	|| { tail -5 $(LAYOUT_IR)/supply_points.log; exit 1; }

$(LAYOUT_STAMPS)/points.sum: FORCE
	$(call content_stamp,$@,$(LAYOUT_TOP_DEF) $(LAYOUT_SLICE_LEF) flow/checks/supply_points.tcl \
		flow/checks/read_layout.tcl,$(LAYOUT_POINTS_CMD))

$(LAYOUT_IR)/supply_points.txt: $(LAYOUT_STAMPS)/points.sum
	@mkdir -p $(LAYOUT_IR)
	$(LAYOUT_POINTS_CMD)

# The bump list goes into a file of signoff/ that the top's sign-off
# configuration includes, and is committed with it.
power-sources: $(LAYOUT_IR)/supply_points.txt
	python3 flow/checks/bumps.py --points $< --layout $(LAYOUT_TOP_DEF) --target power-sources \
		--out $(LAYOUT_SOURCES)

# ----------------------------------------------------------------------------
# Static drop of each level
# ----------------------------------------------------------------------------

# The top is fed at the bumps of the sign-off configuration, and each slice
# at the vias that the top's straps drop onto its supply pins. The slice
# runs first, because the top gives each slice the power that it draws.
LAYOUT_INPUTS_CMD = \
	python3 flow/checks/ir_inputs.py resequencer --points $(LAYOUT_IR)/supply_points.txt \
		--volts $(IR_SUPPLY) --out-dir $(LAYOUT_IR) --sources $(LAYOUT_SOURCES) && \
	python3 flow/checks/ir_inputs.py plane_slice --points $(LAYOUT_IR)/supply_points.txt \
		--volts $(IR_SUPPLY) --out-dir $(LAYOUT_IR) --limits signoff/plane_slice.limits.toml

$(LAYOUT_STAMPS)/inputs.sum: FORCE $(LAYOUT_IR)/supply_points.txt
	$(call content_stamp,$@,$(LAYOUT_IR)/supply_points.txt $(LAYOUT_SOURCES) signoff/plane_slice.limits.toml \
		flow/checks/ir_inputs.py flow/checks/layout_points.py,$(LAYOUT_INPUTS_CMD))

$(LAYOUT_IR)/resequencer.feeds $(LAYOUT_IR)/plane_slice.feeds $(LAYOUT_IR)/plane_slice_macros.power &: \
		$(LAYOUT_STAMPS)/inputs.sum
	$(LAYOUT_INPUTS_CMD)

LAYOUT_SLICE_IR_CMD = IR_LEVEL=plane_slice IR_CORNER=$(IR_CORNER) IR_OUT=$(LAYOUT_IR) \
	IR_SDC=constraints/plane_slice_func.sdc IR_FEEDS=$(LAYOUT_IR)/plane_slice.feeds \
	IR_LIBS='$(LAYOUT_SRAM_LIBS)' IR_POWER=$(LAYOUT_IR)/plane_slice_macros.power \
	LAYOUT_DEF=$(LAYOUT_SLICE_DEF) LAYOUT_LEFS='$(LAYOUT_SRAM_LEFS)' \
	$(LAYOUT_OPENROAD) flow/checks/ir_drop.tcl > $(LAYOUT_IR)/plane_slice.log 2>&1 \
	|| { tail -5 $(LAYOUT_IR)/plane_slice.log; exit 1; }

$(LAYOUT_STAMPS)/slice_ir.sum: FORCE $(LAYOUT_IR)/plane_slice.feeds $(LAYOUT_IR)/plane_slice_macros.power
	$(call content_stamp,$@,$(LAYOUT_SLICE_DEF) $(LAYOUT_IR)/supply_points.txt $(LAYOUT_IR)/plane_slice.feeds \
		$(LAYOUT_IR)/plane_slice_macros.power constraints/plane_slice_func.sdc \
		flow/checks/ir_drop.tcl flow/checks/read_layout.tcl,$(LAYOUT_SLICE_IR_CMD))

$(LAYOUT_IR)/plane_slice.power: $(LAYOUT_STAMPS)/slice_ir.sum
	$(LAYOUT_SLICE_IR_CMD)

LAYOUT_TOP_IR_CMD = IR_LEVEL=resequencer IR_CORNER=$(IR_CORNER) IR_OUT=$(LAYOUT_IR) \
	IR_SDC=constraints/resequencer_func.sdc IR_FEEDS=$(LAYOUT_IR)/resequencer.feeds \
	IR_LIBS=$(LAYOUT_SLICE_LIB) IR_POWER=$(LAYOUT_IR)/plane_slice.power \
	LAYOUT_DEF=$(LAYOUT_TOP_DEF) LAYOUT_LEFS=$(LAYOUT_SLICE_LEF) \
	$(LAYOUT_OPENROAD) flow/checks/ir_drop.tcl > $(LAYOUT_IR)/resequencer.log 2>&1 \
	|| { tail -5 $(LAYOUT_IR)/resequencer.log; exit 1; }

$(LAYOUT_STAMPS)/top_ir.sum: FORCE $(LAYOUT_IR)/resequencer.feeds $(LAYOUT_IR)/plane_slice.power
	$(call content_stamp,$@,$(LAYOUT_TOP_DEF) $(LAYOUT_SLICE_LEF) $(LAYOUT_SLICE_LIB) $(LAYOUT_SOURCES) \
		$(LAYOUT_IR)/supply_points.txt $(LAYOUT_IR)/resequencer.feeds $(LAYOUT_IR)/plane_slice.power \
		constraints/resequencer_func.sdc flow/checks/ir_drop.tcl flow/checks/read_layout.tcl,$(LAYOUT_TOP_IR_CMD))

$(LAYOUT_IR)/resequencer.power: $(LAYOUT_STAMPS)/top_ir.sum
	$(LAYOUT_TOP_IR_CMD)

# $(call layout_judge,level,budget,report[,results]) judges the drop of one
# level.
layout_judge = python3 flow/checks/ir_judge.py --level $(1) \
	--results $(if $(4),$(4),$(LAYOUT_IR)/$(1).results) --blocks $(LAYOUT_IR)/$(1).blocks \
	--power $(LAYOUT_IR)/$(1).power --supply $(IR_SUPPLY) --corner $(IR_CORNER) \
	--limits signoff/$(1).limits.toml $(if $(2),--budget $(2)) --report $(3)

check-ir: $(LAYOUT_IR)/plane_slice.power $(LAYOUT_IR)/resequencer.power
	@status=0; \
	$(call layout_judge,plane_slice,$(IR_SLICE_BUDGET),$(LAYOUT_OUT)/ir_plane_slice.rpt) || status=1; \
	echo; \
	$(call layout_judge,resequencer,$(IR_TOP_BUDGET),$(LAYOUT_OUT)/ir_resequencer.rpt) --list-feeds || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Failure demonstrations
# ----------------------------------------------------------------------------

# Each check runs once on a bad input and must fail with its own message.
# The utilization and drop checks also run once with a bar that they meet,
# to show that they can pass. Every demonstration runs in a folder of its
# own, so that the reports of the real checks stay as they are, and the
# target fails if any of them ended otherwise. The drop demonstrations
# judge the analyses of the real layouts again.
LAYOUT_FAULTS = $(LAYOUT_OUT)/faults
layout_expect = bash flow/checks/expect.sh $(1) $(2) '$(3)' $(LAYOUT_FAULTS)/$(2).log $(4) \
	|| echo $(2) >> $(LAYOUT_FAULTS)/missed

check-layout-faults: $(LAYOUT_IR)/plane_slice.power $(LAYOUT_IR)/resequencer.power
	@rm -rf $(LAYOUT_FAULTS)
	@mkdir -p $(LAYOUT_FAULTS)

	@python3 flow/checks/bad_inputs.py move $(LAYOUT_TOP_DEF) $(LAYOUT_FAULTS)/moved_slice.def \
		--instance u_slice_3 --dx 5
	@head -c 2000000 $(LAYOUT_SLICE_DEF) > $(LAYOUT_FAULTS)/truncated_slice.def
	@head -c 2000000 $(LAYOUT_TOP_DEF) > $(LAYOUT_FAULTS)/truncated_top.def
	@python3 flow/checks/bad_inputs.py move-source $(LAYOUT_SOURCES) $(LAYOUT_FAULTS)/off_strap.toml \
		--net VDD --dx 2.5
	@python3 flow/checks/bad_inputs.py drop-straps $(LAYOUT_IR)/supply_points.txt \
		$(LAYOUT_FAULTS)/dropped_straps.txt --net VDD --layer M9 --west-of 200
	@python3 flow/checks/bad_inputs.py spoil-voltages $(LAYOUT_IR)/plane_slice.results \
		$(LAYOUT_FAULTS)/spoiled.results

	@$(call layout_expect,fails,utilization-low-bar,above the bar of 40.0%, \
		$(LAYOUT_MAKE) check-utilization UTILIZATION_BAR=40.0 LAYOUT_OUT=$(LAYOUT_FAULTS)/utilization-low-bar)
	@$(call layout_expect,fails,utilization-missing-def,cannot read $(LAYOUT_FAULTS)/missing.def, \
		$(LAYOUT_MAKE) check-utilization LAYOUT_SLICE_DEF=$(LAYOUT_FAULTS)/missing.def \
		LAYOUT_OUT=$(LAYOUT_FAULTS)/utilization-missing-def)
	@$(call layout_expect,passes,utilization-high-bar,meets the bar of 60.0%, \
		$(LAYOUT_MAKE) check-utilization UTILIZATION_BAR=60.0 LAYOUT_OUT=$(LAYOUT_FAULTS)/utilization-high-bar)

	@$(call layout_expect,fails,channels-moved-slice,west of u_slice_3 is 15.020 um$(LAYOUT_COMMA) above 12.0 um, \
		$(LAYOUT_MAKE) check-channels LAYOUT_TOP_DEF=$(LAYOUT_FAULTS)/moved_slice.def \
		LAYOUT_OUT=$(LAYOUT_FAULTS)/channels-moved-slice)
	@$(call layout_expect,fails,channels-truncated-def,DEF parser returns an error, \
		$(LAYOUT_MAKE) check-channels LAYOUT_TOP_DEF=$(LAYOUT_FAULTS)/truncated_top.def \
		LAYOUT_OUT=$(LAYOUT_FAULTS)/channels-truncated-def)

	@$(call layout_expect,fails,slvt-low-bar,plane_slice: SLVT share [0-9.]+% is above the bar of 1.0%, \
		$(LAYOUT_MAKE) check-slvt SLVT_BAR=1.0 LAYOUT_OUT=$(LAYOUT_FAULTS)/slvt-low-bar)
	@$(call layout_expect,fails,slvt-truncated-def,DEF parser returns an error, \
		$(LAYOUT_MAKE) check-slvt LAYOUT_SLICE_DEF=$(LAYOUT_FAULTS)/truncated_slice.def \
		LAYOUT_OUT=$(LAYOUT_FAULTS)/slvt-truncated-def)

	@$(call layout_expect,fails,ir-low-budget,resequencer: worst .* above the budget of [0-9.]+ mV \(0.05%\), \
		$(call layout_judge,resequencer,0.05,$(LAYOUT_FAULTS)/ir-low-budget.rpt))
	@$(call layout_expect,passes,ir-high-budget,plane_slice: worst .* within the budget of [0-9.]+ mV \(5.00%\), \
		$(call layout_judge,plane_slice,5.0,$(LAYOUT_FAULTS)/ir-high-budget.rpt))
	@$(call layout_expect,fails,ir-unparsed-voltages,cannot parse, \
		$(call layout_judge,plane_slice,,$(LAYOUT_FAULTS)/ir-unparsed-voltages.rpt,$(LAYOUT_FAULTS)/spoiled.results))
	@$(call layout_expect,fails,ir-bump-off-strap,on no M9 strap of VDD in this layout, \
		$(LAYOUT_MAKE) check-ir LAYOUT_SOURCES=$(LAYOUT_FAULTS)/off_strap.toml \
		LAYOUT_OUT=$(LAYOUT_FAULTS)/ir-bump-off-strap)
	@$(call layout_expect,fails,ir-missing-def,$(LAYOUT_FAULTS)/missing.def: No such file or directory, \
		$(LAYOUT_MAKE) check-ir LAYOUT_TOP_DEF=$(LAYOUT_FAULTS)/missing.def \
		LAYOUT_OUT=$(LAYOUT_FAULTS)/ir-missing-def)

	@$(call layout_expect,fails,power-sources-dropped-straps,is on no M9 strap of VDD, \
		python3 flow/checks/bumps.py --points $(LAYOUT_FAULTS)/dropped_straps.txt --layout $(LAYOUT_TOP_DEF) \
		--target power-sources --out $(LAYOUT_FAULTS)/power_sources.toml)

	@if [ -s $(LAYOUT_FAULTS)/missed ]; then echo "failure demonstrations that went otherwise:" \
		$$(cat $(LAYOUT_FAULTS)/missed); exit 1; fi
	@echo "failure demonstrations: every check failed as expected"
