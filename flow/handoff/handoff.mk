# ============================================================================
# handoff.mk  Hand-off views of both levels and their read-back
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The routed levels and the slice's views are taken as they lie and never
# rebuilt from here, so they are no prerequisites. A content stamp of each
# redoes whatever it feeds when it changes, and stops the build when the
# file is missing.
HANDOFF_TOP_DATABASE    ?= build/resequencer/final/6_final.odb
HANDOFF_TOP_GDS         ?= build/resequencer/final/6_final.gds
HANDOFF_TOP_NETLIST     ?= build/resequencer/final/6_final.v
HANDOFF_TOP_SPEF        ?= build/resequencer/final/6_final.spef
HANDOFF_TOP_FUNC_SDC    ?= constraints/resequencer_func.sdc
HANDOFF_TOP_SHIFT_SDC   ?= constraints/resequencer_shift.sdc
HANDOFF_SLICE_GDS       ?= build/plane_slice/final/6_final.gds
HANDOFF_SLICE_NETLIST   ?= build/plane_slice/final/6_final.v
HANDOFF_SLICE_SPEF      ?= build/plane_slice/final/6_final.spef
HANDOFF_SLICE_LEF       ?= build/plane_slice/abstract/plane_slice.lef
HANDOFF_SLICE_LIB_ss    ?= build/plane_slice/abstract/plane_slice_ss.lib
HANDOFF_SLICE_LIB_tt    ?= build/plane_slice/abstract/plane_slice_tt.lib
HANDOFF_SLICE_LIB_ff    ?= build/plane_slice/abstract/plane_slice_ff.lib
HANDOFF_SLICE_FUNC_SDC  ?= constraints/plane_slice_func.sdc
HANDOFF_SLICE_SHIFT_SDC ?= constraints/plane_slice_shift.sdc

HANDOFF_CORNERS   := ss tt ff
HANDOFF_SRAMS     := $(PLANE_SLICE_MACROS)
HANDOFF_LAYER_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_PYTHON    ?= $(or $(PYTHON_EXE),python3)

HANDOFF        ?= build/handoff
HANDOFF_TOP     = $(HANDOFF)/resequencer
HANDOFF_SLICE   = $(HANDOFF)/plane_slice
HANDOFF_WORK    = $(HANDOFF)/work
HANDOFF_CHECKS  = $(HANDOFF)/checks
HANDOFF_STAMPS  = $(HANDOFF)/stamps
HANDOFF_FAULTS  = $(HANDOFF)/faults

# Reading and writing views gains little from more threads.
HANDOFF_THREADS ?= 4
$(HANDOFF)/%: PNR_THREADS = $(HANDOFF_THREADS)

CLEAN_DIRS += $(HANDOFF)

.PHONY: handoff handoff-inputs handoff-views handoff-read-back handoff-gds handoff-fault

# ----------------------------------------------------------------------------
# Content stamps of the inputs
# ----------------------------------------------------------------------------

HANDOFF_INPUTS := TOP_DATABASE TOP_GDS TOP_NETLIST TOP_SPEF TOP_FUNC_SDC TOP_SHIFT_SDC \
	SLICE_GDS SLICE_NETLIST SLICE_SPEF SLICE_LEF SLICE_LIB_ss SLICE_LIB_tt SLICE_LIB_ff \
	SLICE_FUNC_SDC SLICE_SHIFT_SDC

$(HANDOFF_STAMPS)/input_%.sum: FORCE
	$(call content_stamp,$@,$(HANDOFF_$*),$(HANDOFF_$*))

handoff-inputs: $(foreach input,$(HANDOFF_INPUTS),$(HANDOFF_STAMPS)/input_$(input).sum)

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# Hand-off file, input and the stage that made the input
HANDOFF_COPIES := \
	resequencer/resequencer.gds:TOP_GDS:resequencer-final \
	resequencer/resequencer.v:TOP_NETLIST:resequencer-final \
	resequencer/resequencer.spef:TOP_SPEF:resequencer-final \
	resequencer/resequencer_func.sdc:TOP_FUNC_SDC:constraints \
	resequencer/resequencer_shift.sdc:TOP_SHIFT_SDC:constraints \
	plane_slice/plane_slice.gds:SLICE_GDS:plane_slice-final \
	plane_slice/plane_slice.v:SLICE_NETLIST:plane_slice-final \
	plane_slice/plane_slice.spef:SLICE_SPEF:plane_slice-final \
	plane_slice/plane_slice.lef:SLICE_LEF:plane_slice-abstract \
	plane_slice/plane_slice_ss.lib:SLICE_LIB_ss:plane_slice-abstract \
	plane_slice/plane_slice_tt.lib:SLICE_LIB_tt:plane_slice-abstract \
	plane_slice/plane_slice_ff.lib:SLICE_LIB_ff:plane_slice-abstract \
	plane_slice/plane_slice_func.sdc:SLICE_FUNC_SDC:constraints \
	plane_slice/plane_slice_shift.sdc:SLICE_SHIFT_SDC:constraints

handoff_field = $(word $(2),$(subst :, ,$(1)))
HANDOFF_COMMA := ,

# $(call handoff_copy,file,input)
define handoff_copy
$(HANDOFF)/$(1): $(HANDOFF_STAMPS)/input_$(2).sum
	@mkdir -p $$(@D)
	cp $$(HANDOFF_$(2)) $$@
endef

$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(call handoff_field,$(copy),1),$(call handoff_field,$(copy),2))))

# ----------------------------------------------------------------------------
# LEF of the top
# ----------------------------------------------------------------------------

HANDOFF_LEF_CMD = HANDOFF_DATABASE=$(HANDOFF_TOP_DATABASE) HANDOFF_LEF=$(HANDOFF_TOP)/resequencer.lef \
	$(call PNR_RUN,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log)

$(HANDOFF_STAMPS)/abstract.sum: FORCE $(HANDOFF_STAMPS)/input_TOP_DATABASE.sum
	$(call content_stamp,$@,$(HANDOFF_STAMPS)/input_TOP_DATABASE.sum flow/handoff/abstract.tcl,$(HANDOFF_LEF_CMD))

$(HANDOFF_TOP)/resequencer.lef: $(HANDOFF_STAMPS)/abstract.sum
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_LEF_CMD)

# ----------------------------------------------------------------------------
# Liberty of the top
# ----------------------------------------------------------------------------

# The driving cells would count into every arc of the model, so the views
# are written from the functional constraints without them, one corner a
# session, with the handed-off slice view of the same corner.
$(HANDOFF_WORK)/resequencer_views.sdc: $(HANDOFF_STAMPS)/input_TOP_FUNC_SDC.sum
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(HANDOFF_TOP_FUNC_SDC) > $@

HANDOFF_TIMING_SCRIPTS := flow/handoff/timing_model.tcl flow/resequencer/settings.tcl \
	flow/common/libraries.tcl flow/common/read_constraints.tcl

# $(call HANDOFF_LIB_CMD,corner)
HANDOFF_LIB_CMD = HANDOFF_CORNER=$(1) HANDOFF_DATABASE=$(HANDOFF_TOP_DATABASE) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) \
	HANDOFF_SLICE_LIB=$(HANDOFF_SLICE)/plane_slice_$(1).lib HANDOFF_SDC=$(HANDOFF_WORK)/resequencer_views.sdc \
	HANDOFF_LIB=$(HANDOFF_TOP)/resequencer_$(1).lib \
	$(call PNR_RUN,flow/handoff/timing_model.tcl,$(HANDOFF_WORK)/timing_model_$(1).log)

$(HANDOFF_STAMPS)/timing_model_%.sum: FORCE $(HANDOFF_STAMPS)/input_TOP_DATABASE.sum $(HANDOFF_STAMPS)/input_TOP_SPEF.sum \
		$(HANDOFF_SLICE)/plane_slice_%.lib $(HANDOFF_WORK)/resequencer_views.sdc
	$(call content_stamp,$@,$(HANDOFF_STAMPS)/input_TOP_DATABASE.sum $(HANDOFF_STAMPS)/input_TOP_SPEF.sum \
		$(HANDOFF_SLICE)/plane_slice_$*.lib $(HANDOFF_WORK)/resequencer_views.sdc $(HANDOFF_TIMING_SCRIPTS),$(call HANDOFF_LIB_CMD,$*))

$(HANDOFF_TOP)/resequencer_%.lib: $(HANDOFF_STAMPS)/timing_model_%.sum
	@mkdir -p $(@D)
	$(call HANDOFF_LIB_CMD,$*)

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(foreach copy,$(HANDOFF_COPIES),$(call handoff_field,$(copy),1))) \
	$(HANDOFF_TOP)/resequencer.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/resequencer_$(corner).lib)

handoff-views: $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# Read-back with the netlists
# ----------------------------------------------------------------------------

# What each level's netlist is linked against besides the cells: the SRAMs
# in the slice, the slice's hand-off views in the top
HANDOFF_plane_slice_MACROS      = $(HANDOFF_SRAMS)
HANDOFF_plane_slice_DEPENDS     = flow/plane_slice/settings.tcl
HANDOFF_resequencer_BLOCK_LEFS  = $(HANDOFF_SLICE)/plane_slice.lef
HANDOFF_resequencer_BLOCK_SS    = $(HANDOFF_SLICE)/plane_slice_ss.lib
HANDOFF_resequencer_BLOCK_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_SLICE)/plane_slice_$(corner).lib)
HANDOFF_resequencer_DEPENDS     = flow/resequencer/settings.tcl $(HANDOFF_SLICE)/plane_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/plane_slice_$(corner).lib)

HANDOFF_LEVELS := plane_slice resequencer
HANDOFF_MODES  := func shift

# $(call handoff_views_env,level,folder,report): the level's netlist, LEF
# and Liberty of every corner, from the level's folder of a hand-off
handoff_views_env = HANDOFF_LEVEL=$(1) HANDOFF_MACROS='$(HANDOFF_$(1)_MACROS)' \
	HANDOFF_BLOCK_LEFS='$(HANDOFF_$(1)_BLOCK_LEFS)' HANDOFF_BLOCK_LIBS='$(HANDOFF_$(1)_BLOCK_LIBS)' \
	HANDOFF_NETLIST=$(2)/$(1)/$(1).v HANDOFF_LEF=$(2)/$(1)/$(1).lef \
	HANDOFF_LIBS='$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(2)/$(1)/$(1)_$(corner).lib)' HANDOFF_REPORT=$(3)

# $(call handoff_timing_env,level,mode,folder,report): the level's netlist,
# SPEF and the SDC of one mode, at SS
handoff_timing_env = HANDOFF_LEVEL=$(1) HANDOFF_MACROS='$(HANDOFF_$(1)_MACROS)' \
	HANDOFF_BLOCK_LEFS='$(HANDOFF_$(1)_BLOCK_LEFS)' HANDOFF_BLOCK_LIBS='$(HANDOFF_$(1)_BLOCK_SS)' \
	HANDOFF_SETTINGS=flow/$(1)/settings.tcl DONT_USE_CELLS='$(PLANE_SLICE_DONT_USE)' \
	HANDOFF_NETLIST=$(3)/$(1)/$(1).v HANDOFF_SPEF=$(3)/$(1)/$(1).spef HANDOFF_SDC=$(3)/$(1)/$(1)_$(2).sdc \
	HANDOFF_REPORT=$(4)

define handoff_read_back
$(HANDOFF_CHECKS)/views_$(1).rpt: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) $$(HANDOFF_$(1)_DEPENDS) \
		flow/handoff/read_views.tcl flow/common/libraries.tcl
	@mkdir -p $$(@D)
	$$(call handoff_views_env,$(1),$(HANDOFF),$$@) $$(call PNR_RUN,flow/handoff/read_views.tcl,$$(basename $$@).log)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/timing_$(1)_$(mode).rpt): $(HANDOFF_CHECKS)/timing_$(1)_%.rpt: \
		$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $(HANDOFF)/$(1)/$(1)_%.sdc $$(HANDOFF_$(1)_DEPENDS) \
		flow/handoff/read_timing.tcl flow/common/libraries.tcl flow/common/read_constraints.tcl
	@mkdir -p $$(@D)
	$$(call handoff_timing_env,$(1),$$*,$(HANDOFF),$$@) $$(call PNR_RUN,flow/handoff/read_timing.tcl,$$(basename $$@).log)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_read_back,$(level))))

HANDOFF_READ_BACK := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECKS)/views_$(level).rpt \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/timing_$(level)_$(mode).rpt))

handoff-read-back: $(HANDOFF_READ_BACK)

# ----------------------------------------------------------------------------
# GDS against LEF
# ----------------------------------------------------------------------------

# $(call handoff_check_gds,GDS,LEF,report)
handoff_check_gds = $(HANDOFF_PYTHON) flow/handoff/check_gds.py --gds $(1) --lef $(2) \
	--layer-map $(HANDOFF_LAYER_MAP) --report $(3)

$(HANDOFF_CHECKS)/gds_plane_slice.rpt: $(HANDOFF_SLICE)/plane_slice.gds $(HANDOFF_SLICE)/plane_slice.lef \
		flow/handoff/check_gds.py
	@mkdir -p $(@D)
	$(call handoff_check_gds,$(HANDOFF_SLICE)/plane_slice.gds,$(HANDOFF_SLICE)/plane_slice.lef,$@)

$(HANDOFF_CHECKS)/gds_resequencer.rpt: $(HANDOFF_TOP)/resequencer.gds $(HANDOFF_TOP)/resequencer.lef \
		flow/handoff/check_gds.py
	@mkdir -p $(@D)
	$(call handoff_check_gds,$(HANDOFF_TOP)/resequencer.gds,$(HANDOFF_TOP)/resequencer.lef,$@)

handoff-gds: $(HANDOFF_CHECKS)/gds_plane_slice.rpt $(HANDOFF_CHECKS)/gds_resequencer.rpt

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

# Every file with the files it came from and the stage or script that made
# it
HANDOFF_ENTRIES = $(foreach copy,$(HANDOFF_COPIES),--entry $(call handoff_field,$(copy),1) \
		$(HANDOFF_$(call handoff_field,$(copy),2)) $(call handoff_field,$(copy),3)) \
	--entry resequencer/resequencer.lef $(HANDOFF_TOP_DATABASE) flow/handoff/abstract.tcl \
	$(foreach corner,$(HANDOFF_CORNERS),--entry resequencer/resequencer_$(corner).lib \
		$(HANDOFF_TOP_DATABASE)$(HANDOFF_COMMA)$(HANDOFF_TOP_SPEF)$(HANDOFF_COMMA)$(HANDOFF_SLICE_LIB_$(corner))$(HANDOFF_COMMA)$(HANDOFF_TOP_FUNC_SDC) \
		flow/handoff/timing_model.tcl)

HANDOFF_REPORTS := $(HANDOFF_READ_BACK) $(HANDOFF_CHECKS)/gds_plane_slice.rpt $(HANDOFF_CHECKS)/gds_resequencer.rpt

# The inputs come first, so that a missing one stops the build before any
# copy is made.
$(HANDOFF)/manifest.tsv: handoff-inputs $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) flow/handoff/manifest.py FORCE
	python3 flow/handoff/manifest.py --out $@ --root $(HANDOFF) $(HANDOFF_ENTRIES)

handoff: $(HANDOFF)/manifest.tsv
	@grep -H verdict $(HANDOFF_REPORTS) | sed 's|^$(HANDOFF_CHECKS)/||; s|\.rpt:verdict *| |'
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF), listed in $<"

# ----------------------------------------------------------------------------
# Failure demonstrations
# ----------------------------------------------------------------------------

# The hand-off runs once with an input missing, and each read-back once on
# a spoiled view, each in a folder of its own, and every run must fail with
# its own message. The spoiled views are copies of the real ones with one
# change, and the other files of a level are links to the real ones.
HANDOFF_MAKE   = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
handoff_expect = bash flow/checks/expect.sh fails $(1) '$(2)' $(HANDOFF_FAULTS)/$(1).log $(3) \
	|| echo $(1) >> $(HANDOFF_FAULTS)/missed

# The notch is the north-east quarter of the top's box, so a square of
# 10 um at three quarters of its size lies inside it.
HANDOFF_NOTCH_BOX = $(shell awk '$$1 == "SIZE" {printf "%.3f %.3f %.3f %.3f", 0.75 * $$2, 0.75 * $$4, 0.75 * $$2 + 10, 0.75 * $$4 + 10}' \
	$(HANDOFF_TOP)/resequencer.lef)

# $(call handoff_links,folder,level) links a level's hand-off files into a
# fault folder.
handoff_links = mkdir -p $(1)/$(2) && for file in $(abspath $(HANDOFF)/$(2))/*; do ln -s $$file $(1)/$(2)/; done

handoff-fault: $(HANDOFF)/manifest.tsv
	@rm -rf $(HANDOFF_FAULTS)
	@mkdir -p $(HANDOFF_FAULTS)

	@$(call handoff_expect,missing-input,missing\.spef: No such file, \
		$(HANDOFF_MAKE) -j1 handoff HANDOFF=$(HANDOFF_FAULTS)/missing-input HANDOFF_TOP_SPEF=$(HANDOFF_FAULTS)/missing.spef)

	@$(call handoff_links,$(HANDOFF_FAULTS)/renamed-pin,plane_slice)
	@rm $(HANDOFF_FAULTS)/renamed-pin/plane_slice/plane_slice.lef
	@python3 flow/handoff/bad_views.py rename-pin $(HANDOFF_SLICE)/plane_slice.lef \
		$(HANDOFF_FAULTS)/renamed-pin/plane_slice/plane_slice.lef --pin 'drop' --name 'dropped'
	@$(call handoff_expect,renamed-pin,LEF: 1 netlist ports missing, \
		env $(call handoff_views_env,plane_slice,$(HANDOFF_FAULTS)/renamed-pin,$(HANDOFF_FAULTS)/renamed-pin/views.rpt) \
		$(call PNR_TRY,flow/handoff/read_views.tcl))

	@$(call handoff_links,$(HANDOFF_FAULTS)/cut-liberty,plane_slice)
	@rm $(HANDOFF_FAULTS)/cut-liberty/plane_slice/plane_slice_tt.lib
	@head -c 200000 $(HANDOFF_SLICE)/plane_slice_tt.lib > $(HANDOFF_FAULTS)/cut-liberty/plane_slice/plane_slice_tt.lib
	@$(call handoff_expect,cut-liberty,plane_slice_tt\.lib.*(syntax error|unexpected|end of file), \
		env $(call handoff_views_env,plane_slice,$(HANDOFF_FAULTS)/cut-liberty,$(HANDOFF_FAULTS)/cut-liberty/views.rpt) \
		$(call PNR_TRY,flow/handoff/read_views.tcl))

	@$(call handoff_links,$(HANDOFF_FAULTS)/wrong-port,plane_slice)
	@rm $(HANDOFF_FAULTS)/wrong-port/plane_slice/plane_slice_func.sdc
	@sed 's/get_ports clk_core/get_ports clk_main/' $(HANDOFF_SLICE)/plane_slice_func.sdc \
		> $(HANDOFF_FAULTS)/wrong-port/plane_slice/plane_slice_func.sdc
	@$(call handoff_expect,wrong-port,constraints: .*plane_slice_func\.sdc does not read cleanly, \
		env $(call handoff_timing_env,plane_slice,func,$(HANDOFF_FAULTS)/wrong-port,$(HANDOFF_FAULTS)/wrong-port/timing.rpt) \
		$(call PNR_TRY,flow/handoff/read_timing.tcl))

	@python3 flow/handoff/bad_views.py move-pin $(HANDOFF_SLICE)/plane_slice.lef $(HANDOFF_FAULTS)/moved_pin.lef \
		--pin 'drop' --step 1.0
	@$(call handoff_expect,gds-moved-pin,2 LEF pin shapes have no GDS pin shape at the same place, \
		$(call handoff_check_gds,$(HANDOFF_SLICE)/plane_slice.gds,$(HANDOFF_FAULTS)/moved_pin.lef,$(HANDOFF_FAULTS)/gds-moved-pin.rpt))

	@python3 flow/handoff/bad_views.py move-pin $(HANDOFF_SLICE)/plane_slice.lef $(HANDOFF_FAULTS)/moved_metal.lef \
		--pin 'drop' --step 1.0 --rank 1
	@$(call handoff_expect,gds-moved-metal,1 LEF pin shapes have no GDS pin shape at the same place and layer$(HANDOFF_COMMA) nor lie on the pin.s own metal, \
		$(call handoff_check_gds,$(HANDOFF_SLICE)/plane_slice.gds,$(HANDOFF_FAULTS)/moved_metal.lef,$(HANDOFF_FAULTS)/gds-moved-metal.rpt))

	@python3 flow/handoff/bad_views.py resize $(HANDOFF_SLICE)/plane_slice.lef $(HANDOFF_FAULTS)/resized.lef --size 80 221
	@$(call handoff_expect,gds-resized,the GDS outline spans, \
		$(call handoff_check_gds,$(HANDOFF_SLICE)/plane_slice.gds,$(HANDOFF_FAULTS)/resized.lef,$(HANDOFF_FAULTS)/gds-resized.rpt))

	@head -n 2000 $(HANDOFF_TOP)/resequencer.lef > $(HANDOFF_FAULTS)/cut.lef
	@$(call handoff_expect,gds-cut-lef,cut\.lef: ends inside, \
		$(call handoff_check_gds,$(HANDOFF_TOP)/resequencer.gds,$(HANDOFF_FAULTS)/cut.lef,$(HANDOFF_FAULTS)/gds-cut-lef.rpt))

	@python3 flow/handoff/bad_views.py add-obstruction $(HANDOFF_TOP)/resequencer.lef $(HANDOFF_FAULTS)/closed_notch.lef \
		--layer M5 --box $(HANDOFF_NOTCH_BOX)
	@$(call handoff_expect,gds-closed-notch,LEF shapes lie in the open area, \
		$(call handoff_check_gds,$(HANDOFF_TOP)/resequencer.gds,$(HANDOFF_FAULTS)/closed_notch.lef,$(HANDOFF_FAULTS)/gds-closed-notch.rpt))

	@$(HANDOFF_PYTHON) flow/handoff/bad_views.py add-gds-shape $(HANDOFF_TOP)/resequencer.gds $(HANDOFF_FAULTS)/notch_shape.gds \
		--layer 50/0 --box $(HANDOFF_NOTCH_BOX)
	@$(call handoff_expect,gds-notch-shape,1 GDS shapes lie in the open area, \
		$(call handoff_check_gds,$(HANDOFF_FAULTS)/notch_shape.gds,$(HANDOFF_TOP)/resequencer.lef,$(HANDOFF_FAULTS)/gds-notch-shape.rpt))
	@rm -f $(HANDOFF_FAULTS)/notch_shape.gds

	@if [ -s $(HANDOFF_FAULTS)/missed ]; then echo "hand-off failure demonstrations that went otherwise:" \
		$$(cat $(HANDOFF_FAULTS)/missed); exit 1; fi
	@echo "hand-off failure demonstrations: every run failed as expected"
