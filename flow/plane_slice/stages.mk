# ============================================================================
# stages.mk  Synthesis and layout stages of the plane slice
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

PLANE_SLICE_DESIGN   ?= $(firstword $(wildcard designs/plane_slice.json) design.json)
PLANE_SLICE_SOURCES   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PLANE_SLICE_DESIGN))
PLANE_SLICE_SDC      := constraints/plane_slice_func.sdc
PLANE_SLICE_LAYOUT_SDC := constraints/plane_slice_layout.sdc
PLANE_SLICE_SDC_ALL  := constraints/plane_slice_func.sdc constraints/plane_slice_shift.sdc $(PLANE_SLICE_LAYOUT_SDC)
PLANE_SLICE_MACROS   := fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
PLANE_SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
PLANE_SLICE_FLOORPLAN_SCRIPTS := flow/plane_slice/settings.tcl flow/plane_slice/floorplan.tcl \
	flow/common/libraries.tcl flow/common/read_constraints.tcl flow/common/check_macros.tcl \
	flow/common/check_supplies.tcl flow/common/scan_swap.tcl
PLANE_SLICE_PLACE_SCRIPTS := flow/plane_slice/settings.tcl flow/plane_slice/place.tcl \
	flow/common/libraries.tcl flow/common/read_constraints.tcl flow/common/check_supplies.tcl \
	flow/common/scan_stitch.tcl flow/common/scan_nets.tcl flow/common/timing_report.tcl \
	flow/common/cell_report.tcl flow/common/hooks.tcl $(LAYOUT_HOOK_FILES)

PLANE_SLICE         := build/plane_slice
PLANE_SLICE_STAMPS  := $(PLANE_SLICE)/stamps
PLANE_SLICE_SYNTH   := $(PLANE_SLICE)/synth
PLANE_SLICE_LAYOUT  := $(PLANE_SLICE)
PLANE_SLICE_EQUIV   := $(PLANE_SLICE)/equiv
PLANE_SLICE_VIEWS   := $(PLANE_SLICE)/abstract
PLANE_SLICE_FINAL   := $(PLANE_SLICE)/final

PLANE_SLICE_ENV = SLICE_RESULTS=$(PLANE_SLICE_LAYOUT) SLICE_SDC=$(PLANE_SLICE_SDC) SLICE_LAYOUT_SDC=$(PLANE_SLICE_LAYOUT_SDC) \
	SLICE_NETLIST=$(PLANE_SLICE_SYNTH)/plane_slice.v DONT_USE_CELLS='$(PLANE_SLICE_DONT_USE)'

CLEAN_DIRS += $(PLANE_SLICE)
CI_TARGETS += plane_slice-place plane_slice-check plane_slice-equiv

.PHONY: plane_slice-synth plane_slice-floorplan plane_slice-place plane_slice-check \
	plane_slice-picture plane_slice-equiv plane_slice-abstract plane_slice-cts plane_slice-grt \
	plane_slice-route plane_slice-eco plane_slice-final

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

PLANE_SLICE_SYNTH_CMD = $(call SYNTH_RUN,plane_slice,$(PLANE_SLICE_SOURCES),$(PLANE_SLICE_SDC),,$(PLANE_SLICE_SYNTH),$(PLANE_SLICE_MACROS),$(PLANE_SLICE_DONT_USE))

$(PLANE_SLICE_STAMPS)/synth.sum: FORCE
	$(call content_stamp,$@,$(PLANE_SLICE_DESIGN) $(PLANE_SLICE_SOURCES) $(PLANE_SLICE_SDC) tools/synth.tcl,$(PLANE_SLICE_SYNTH_CMD))

$(PLANE_SLICE_SYNTH)/plane_slice.v: $(PLANE_SLICE_STAMPS)/synth.sum
	$(PLANE_SLICE_SYNTH_CMD)
	@cat $(PLANE_SLICE_SYNTH)/flavors.rpt

plane_slice-synth: $(PLANE_SLICE_SYNTH)/plane_slice.v

# ----------------------------------------------------------------------------
# Floorplan: die, macros, taps, power grid, pins and scan cells
# ----------------------------------------------------------------------------

PLANE_SLICE_FLOORPLAN_CMD = $(PLANE_SLICE_ENV) $(call PNR_RUN,flow/plane_slice/floorplan.tcl,$(PLANE_SLICE_LAYOUT)/floorplan.log)

$(PLANE_SLICE_STAMPS)/floorplan.sum: FORCE $(PLANE_SLICE_SYNTH)/plane_slice.v
	$(call content_stamp,$@,$(PLANE_SLICE_SYNTH)/plane_slice.v $(PLANE_SLICE_SDC) $(PLANE_SLICE_FLOORPLAN_SCRIPTS),$(PLANE_SLICE_FLOORPLAN_CMD))

$(PLANE_SLICE_LAYOUT)/2_floorplan.odb: $(PLANE_SLICE_STAMPS)/floorplan.sum
	@mkdir -p $(PLANE_SLICE_LAYOUT)
	$(PLANE_SLICE_FLOORPLAN_CMD)

plane_slice-floorplan: $(PLANE_SLICE_LAYOUT)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Placement: global, scan stitch, repair, legal
# ----------------------------------------------------------------------------

PLANE_SLICE_PLACE_CMD = $(PLANE_SLICE_ENV) $(call PNR_RUN,flow/plane_slice/place.tcl,$(PLANE_SLICE_LAYOUT)/place.log)

# The shift mode is read in a session of its own on the stitched chains.
PLANE_SLICE_SHIFT_CMD = $(PLANE_SLICE_ENV) SLICE_MODE_SDC=constraints/plane_slice_shift.sdc \
	$(call PNR_RUN,flow/plane_slice/check_mode.tcl,$(PLANE_SLICE_LAYOUT)/shift_mode.log)

$(PLANE_SLICE_STAMPS)/place.sum: FORCE $(PLANE_SLICE_LAYOUT)/2_floorplan.odb
	$(call content_stamp,$@,$(PLANE_SLICE_LAYOUT)/2_floorplan.odb $(PLANE_SLICE_SDC_ALL) $(PLANE_SLICE_PLACE_SCRIPTS) flow/plane_slice/check_mode.tcl,$(PLANE_SLICE_PLACE_CMD) $(PLANE_SLICE_SHIFT_CMD))

$(PLANE_SLICE_LAYOUT)/3_place.odb: $(PLANE_SLICE_STAMPS)/place.sum
	$(PLANE_SLICE_PLACE_CMD)
	$(PLANE_SLICE_SHIFT_CMD)
	@cat $(PLANE_SLICE_LAYOUT)/scan_chains.rpt $(PLANE_SLICE_LAYOUT)/place_cells.rpt
	@head -4 $(PLANE_SLICE_LAYOUT)/place_timing.rpt

plane_slice-place: $(PLANE_SLICE_LAYOUT)/3_place.odb plane_slice-picture

# ----------------------------------------------------------------------------
# Floorplan and scan targets, picture
# ----------------------------------------------------------------------------

plane_slice-check: $(PLANE_SLICE_LAYOUT)/3_place.odb
	CHECK_DEF=$(PLANE_SLICE_LAYOUT)/3_place.def CHECK_MACROS='$(PLANE_SLICE_MACROS)' \
	CHECK_SETTINGS=flow/plane_slice/settings.tcl CHECK_TARGETS=flow/plane_slice/targets.tcl \
	CHECK_LEVEL=plane_slice CHECK_PENDING=signoff/pending \
	DONT_USE_CELLS='$(PLANE_SLICE_DONT_USE)' \
	$(OPENROAD) -no_splash -exit flow/common/check_floorplan.tcl

$(PLANE_SLICE_LAYOUT)/plane_slice.png: $(PLANE_SLICE_LAYOUT)/3_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLANE_SLICE_LAYOUT)/3_place.def \
	PICTURE_MACROS='$(PLANE_SLICE_MACROS)' PICTURE_PNG=$@ \
	$(OPENROAD) -no_splash -exit flow/common/picture.tcl > $(PLANE_SLICE_LAYOUT)/picture.log 2>&1 \
	|| { tail -20 $(PLANE_SLICE_LAYOUT)/picture.log; exit 1; }
	@test -s $@

plane_slice-picture: $(PLANE_SLICE_LAYOUT)/plane_slice.png

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

PLANE_SLICE_EQUIV_CMD = $(call EQUIV_RUN,plane_slice,$(PLANE_SLICE_SOURCES),$(PLANE_SLICE_LAYOUT)/3_place.odb,$(PLANE_SLICE_SYNTH)/stages,$(PLANE_SLICE_EQUIV),$(PLANE_SLICE_MACROS),clk_core,scan_en=0,scan_out,)

$(PLANE_SLICE_STAMPS)/equiv.sum: FORCE $(PLANE_SLICE_LAYOUT)/3_place.odb
	$(call content_stamp,$@,$(PLANE_SLICE_LAYOUT)/3_place.odb $(PLANE_SLICE_SOURCES) tools/equiv.sh tools/equiv_netlist.tcl,$(PLANE_SLICE_EQUIV_CMD))

$(PLANE_SLICE_EQUIV)/proved: $(PLANE_SLICE_STAMPS)/equiv.sum
	$(PLANE_SLICE_EQUIV_CMD)
	@touch $@

plane_slice-equiv: $(PLANE_SLICE_EQUIV)/proved

# ----------------------------------------------------------------------------
# Clock tree, global route, detailed route, routed repair, final
# ----------------------------------------------------------------------------

# $(call slice_stage,name,script,input database,output database,scripts)
# makes one content-stamped layout stage.
define slice_stage
PLANE_SLICE_$(1)_CMD = $$(PLANE_SLICE_ENV) $$(call PNR_RUN,$(2),$$(PLANE_SLICE_LAYOUT)/$(1).log)

$$(PLANE_SLICE_STAMPS)/$(1).sum: FORCE $(3)
	$$(call content_stamp,$$@,$(3) $$(PLANE_SLICE_SDC) $$(PLANE_SLICE_LAYOUT_SDC) $(2) $(5) $$(PLANE_SLICE_STAGE_SCRIPTS),$$(PLANE_SLICE_$(1)_CMD))

$(4): $$(PLANE_SLICE_STAMPS)/$(1).sum
	@mkdir -p $$(dir $(4))
	$$(PLANE_SLICE_$(1)_CMD)
endef

PLANE_SLICE_STAGE_SCRIPTS := flow/plane_slice/settings.tcl flow/common/open_stage.tcl flow/common/hooks.tcl \
	flow/common/libraries.tcl flow/common/read_constraints.tcl flow/common/timing_report.tcl \
	flow/common/cell_report.tcl flow/common/check_supplies.tcl $(wildcard $(LAYOUT_HOOK_FILES))

$(eval $(call slice_stage,cts,flow/plane_slice/cts.tcl,$(PLANE_SLICE_LAYOUT)/3_place.odb,$(PLANE_SLICE_LAYOUT)/4_cts.odb,))
$(eval $(call slice_stage,grt,flow/plane_slice/grt.tcl,$(PLANE_SLICE_LAYOUT)/4_cts.odb,$(PLANE_SLICE_LAYOUT)/5_1_grt.odb,))
$(eval $(call slice_stage,drt,flow/plane_slice/drt.tcl,$(PLANE_SLICE_LAYOUT)/5_1_grt.odb,$(PLANE_SLICE_LAYOUT)/5_2_route.odb,))
$(eval $(call slice_stage,eco,flow/plane_slice/eco.tcl,$(PLANE_SLICE_LAYOUT)/5_2_route.odb,$(PLANE_SLICE_LAYOUT)/5_3_eco.odb,))
$(eval $(call slice_stage,final,flow/plane_slice/final.tcl,$(PLANE_SLICE_LAYOUT)/5_3_eco.odb,$(PLANE_SLICE_FINAL)/6_final.odb,))

$(PLANE_SLICE_FINAL)/6_final.def $(PLANE_SLICE_FINAL)/6_final.v $(PLANE_SLICE_FINAL)/6_final.spef: $(PLANE_SLICE_FINAL)/6_final.odb ;

plane_slice-cts: $(PLANE_SLICE_LAYOUT)/4_cts.odb
plane_slice-grt: $(PLANE_SLICE_LAYOUT)/5_1_grt.odb
plane_slice-route: $(PLANE_SLICE_LAYOUT)/5_2_route.odb
plane_slice-eco: $(PLANE_SLICE_LAYOUT)/5_3_eco.odb
plane_slice-final: $(PLANE_SLICE_FINAL)/6_final.gds

# ----------------------------------------------------------------------------
# GDS: the routed DEF merged with the cells' layouts
# ----------------------------------------------------------------------------

# The SRAM models have no layout of their own, so their cells stay empty.
$(PLANE_SLICE_FINAL)/6_final.gds: $(PLANE_SLICE_FINAL)/6_final.def flow/common/gds.mk flow/common/gds_plain.py
	$(call GDS_MERGE,plane_slice,$(PLANE_SLICE_FINAL),$(PLANE_SLICE_MACROS),)

# ----------------------------------------------------------------------------
# Abstract and timing views for the top level
# ----------------------------------------------------------------------------

PLANE_SLICE_CORNERS := ss tt ff

PLANE_SLICE_ABSTRACT_CMD = $(PLANE_SLICE_ENV) SLICE_VIEWS=$(PLANE_SLICE_VIEWS) \
	SLICE_DATABASE=$(PLANE_SLICE_FINAL)/6_final.odb \
	$(call PNR_RUN,flow/plane_slice/abstract.tcl,$(PLANE_SLICE_VIEWS)/abstract.log)

$(PLANE_SLICE_STAMPS)/abstract.sum: FORCE $(PLANE_SLICE_FINAL)/6_final.odb $(PLANE_SLICE_FINAL)/6_final.gds
	$(call content_stamp,$@,$(PLANE_SLICE_FINAL)/6_final.odb $(PLANE_SLICE_FINAL)/6_final.gds \
		flow/plane_slice/abstract.tcl flow/common/hooks.tcl flow/plane_slice/abstract_pins.py \
		flow/plane_slice/abstract_cuts.py $(LAYOUT_HOOK_FILES),$(PLANE_SLICE_ABSTRACT_CMD))

# The layout tool's abstract; then the obstructions that touch a pin join its
# port, and the via cuts near the edges, which that abstract leaves out, are
# added from the slice's GDS as obstructions.
$(PLANE_SLICE_VIEWS)/plane_slice.lef: $(PLANE_SLICE_STAMPS)/abstract.sum
	@mkdir -p $(PLANE_SLICE_VIEWS)
	$(PLANE_SLICE_ABSTRACT_CMD)
	python3 flow/plane_slice/abstract_pins.py $(PLANE_SLICE_VIEWS)/plane_slice_raw.lef --macro plane_slice \
		--output $(PLANE_SLICE_VIEWS)/plane_slice_pins.lef
	$(KLAYOUT) -zz -rd gds=$(PLANE_SLICE_FINAL)/6_final.gds -rd lyt=$(PLANE_SLICE_FINAL)/klayout.lyt \
		-rd lef_in=$(PLANE_SLICE_VIEWS)/plane_slice_pins.lef -rd lef_out=$@ -rd macro=plane_slice \
		-r flow/plane_slice/abstract_cuts.py

# Timing views come from an SDC without the driving cells, which would
# otherwise count into every arc, and each corner is written in a session
# of its own.
$(PLANE_SLICE_VIEWS)/plane_slice_views.sdc: $(PLANE_SLICE_SDC)
	@mkdir -p $(PLANE_SLICE_VIEWS)
	grep -v '^set_driving_cell' $< > $@

PLANE_SLICE_TIMING_CMD = $(PLANE_SLICE_ENV) SLICE_VIEWS=$(PLANE_SLICE_VIEWS) \
	SLICE_SDC=$(PLANE_SLICE_VIEWS)/plane_slice_views.sdc SLICE_CORNER=$(1) \
	SLICE_DATABASE=$(PLANE_SLICE_FINAL)/6_final.odb SLICE_SPEF=$(PLANE_SLICE_FINAL)/6_final.spef \
	$(call PNR_RUN,flow/plane_slice/timing_model.tcl,$(PLANE_SLICE_VIEWS)/timing_model_$(1).log)

$(PLANE_SLICE_STAMPS)/timing_model_%.sum: FORCE $(PLANE_SLICE_FINAL)/6_final.odb $(PLANE_SLICE_VIEWS)/plane_slice_views.sdc
	$(call content_stamp,$@,$(PLANE_SLICE_FINAL)/6_final.odb $(PLANE_SLICE_FINAL)/6_final.spef $(PLANE_SLICE_VIEWS)/plane_slice_views.sdc flow/plane_slice/timing_model.tcl flow/plane_slice/settings.tcl flow/common/libraries.tcl,$(call PLANE_SLICE_TIMING_CMD,$*))

$(PLANE_SLICE_VIEWS)/plane_slice_%.lib: $(PLANE_SLICE_STAMPS)/timing_model_%.sum
	$(call PLANE_SLICE_TIMING_CMD,$*)

plane_slice-abstract: $(PLANE_SLICE_VIEWS)/plane_slice.lef $(foreach corner,$(PLANE_SLICE_CORNERS),$(PLANE_SLICE_VIEWS)/plane_slice_$(corner).lib)

# ----------------------------------------------------------------------------
# Picture of the routed slice
# ----------------------------------------------------------------------------

$(PLANE_SLICE_FINAL)/plane_slice.png: $(PLANE_SLICE_FINAL)/6_final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLANE_SLICE_FINAL)/6_final.def \
	PICTURE_MACROS='$(PLANE_SLICE_MACROS)' PICTURE_PNG=$@ \
	$(OPENROAD) -no_splash -exit flow/common/picture.tcl > $(PLANE_SLICE_FINAL)/picture.log 2>&1 \
	|| { tail -20 $(PLANE_SLICE_FINAL)/picture.log; exit 1; }
	@test -s $@

plane_slice-final-picture: $(PLANE_SLICE_FINAL)/plane_slice.png

.PHONY: plane_slice-final-picture
