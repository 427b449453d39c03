# ============================================================================
# stages.mk  Synthesis, layout and flat timing stages of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The slice is a black box at the top. Its RTL is read only for its ports.
RESEQUENCER_SOURCES := \
	rtl/resequencer_pkg.sv \
	rtl/sync_2ff.sv \
	rtl/reset_sync.sv \
	rtl/clock_gate.sv \
	rtl/register_port.sv \
	rtl/settings_crossing.sv \
	rtl/read_crossing.sv \
	rtl/core_registers.sv \
	rtl/drop_counters.sv \
	rtl/loss_counters.sv \
	rtl/credit_counter.sv \
	rtl/round_robin_arbiter.sv \
	rtl/merge_pick.sv \
	rtl/inflight_mask.sv \
	rtl/merge.sv \
	rtl/read_crossbar.sv \
	rtl/output_stage.sv \
	rtl/resequencer.sv \
	rtl/plane_slice.sv
RESEQUENCER_SDC      := constraints/resequencer_func.sdc
RESEQUENCER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*

RESEQUENCER_SLICE_LEF    := $(PLANE_SLICE_VIEWS)/plane_slice.lef
RESEQUENCER_SLICE_LIB    := $(PLANE_SLICE_VIEWS)/plane_slice_ss.lib
RESEQUENCER_SLICE_PLACED := $(PLANE_SLICE_LAYOUT)/3_place.odb

RESEQUENCER_COMMON_SCRIPTS := flow/resequencer/settings.tcl flow/resequencer/libraries.tcl
RESEQUENCER_FLOORPLAN_SCRIPTS := $(RESEQUENCER_COMMON_SCRIPTS) \
	flow/resequencer/floorplan.tcl flow/resequencer/power.tcl \
	flow/common/check_supplies.tcl flow/common/scan_swap.tcl
RESEQUENCER_PLACE_SCRIPTS := $(RESEQUENCER_COMMON_SCRIPTS) \
	flow/resequencer/place.tcl flow/resequencer/report_paths.tcl \
	flow/resequencer/report_areas.tcl flow/common/check_supplies.tcl \
	flow/common/scan_stitch.tcl flow/common/scan_nets.tcl
RESEQUENCER_FLAT_SCRIPTS := $(RESEQUENCER_COMMON_SCRIPTS) \
	flow/resequencer/slice_parasitics.tcl flow/resequencer/flat_timing.tcl

RESEQUENCER         := build/resequencer
RESEQUENCER_STAMPS  := $(RESEQUENCER)/stamps
RESEQUENCER_SYNTH   := $(RESEQUENCER)/synth
RESEQUENCER_LAYOUT  := $(RESEQUENCER)/layout
RESEQUENCER_FLAT    := $(RESEQUENCER)/flat

RESEQUENCER_ENV = RESEQUENCER_RESULTS=$(RESEQUENCER_LAYOUT) RESEQUENCER_SDC=$(RESEQUENCER_SDC) \
	RESEQUENCER_NETLIST=$(RESEQUENCER_SYNTH)/resequencer.v \
	RESEQUENCER_SLICE_LEF=$(RESEQUENCER_SLICE_LEF) RESEQUENCER_SLICE_LIB=$(RESEQUENCER_SLICE_LIB)

CLEAN_DIRS += $(RESEQUENCER)
CI_TARGETS += resequencer-place resequencer-check

.PHONY: resequencer-synth resequencer-floorplan resequencer-place resequencer-picture \
	resequencer-flat-timing resequencer-check

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

RESEQUENCER_SYNTH_CMD = $(call SYNTH_RUN,resequencer,$(RESEQUENCER_SOURCES),$(RESEQUENCER_SDC),plane_slice,$(RESEQUENCER_SYNTH),,$(RESEQUENCER_DONT_USE))

$(RESEQUENCER_STAMPS)/synth.sum: FORCE
	$(call content_stamp,$@,$(RESEQUENCER_SOURCES) $(RESEQUENCER_SDC) tools/synth.tcl,$(RESEQUENCER_SYNTH_CMD))

$(RESEQUENCER_SYNTH)/resequencer.v: $(RESEQUENCER_STAMPS)/synth.sum
	$(RESEQUENCER_SYNTH_CMD)
	@cat $(RESEQUENCER_SYNTH)/results.rpt $(RESEQUENCER_SYNTH)/flavors.rpt

resequencer-synth: $(RESEQUENCER_SYNTH)/resequencer.v

# ----------------------------------------------------------------------------
# Floorplan: outline, slices, rows, taps, region, pins and power grid
# ----------------------------------------------------------------------------

RESEQUENCER_FLOORPLAN_CMD = $(RESEQUENCER_ENV) $(call PNR_RUN,flow/resequencer/floorplan.tcl,$(RESEQUENCER_LAYOUT)/floorplan.log)

$(RESEQUENCER_STAMPS)/floorplan.sum: FORCE $(RESEQUENCER_SYNTH)/resequencer.v \
		$(RESEQUENCER_SLICE_LEF) $(RESEQUENCER_SLICE_LIB)
	$(call content_stamp,$@,$(RESEQUENCER_SYNTH)/resequencer.v $(RESEQUENCER_SDC) \
		$(RESEQUENCER_SLICE_LEF) $(RESEQUENCER_SLICE_LIB) $(RESEQUENCER_FLOORPLAN_SCRIPTS),$(RESEQUENCER_FLOORPLAN_CMD))

$(RESEQUENCER_LAYOUT)/2_floorplan.odb: $(RESEQUENCER_STAMPS)/floorplan.sum
	@mkdir -p $(RESEQUENCER_LAYOUT)
	$(RESEQUENCER_FLOORPLAN_CMD)

resequencer-floorplan: $(RESEQUENCER_LAYOUT)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Placement: global, repair, legal, reports
# ----------------------------------------------------------------------------

RESEQUENCER_PLACE_CMD = $(RESEQUENCER_ENV) $(call PNR_RUN,flow/resequencer/place.tcl,$(RESEQUENCER_LAYOUT)/place.log)

$(RESEQUENCER_STAMPS)/place.sum: FORCE $(RESEQUENCER_LAYOUT)/2_floorplan.odb
	$(call content_stamp,$@,$(RESEQUENCER_LAYOUT)/2_floorplan.odb $(RESEQUENCER_SDC) \
		$(RESEQUENCER_SLICE_LIB) $(RESEQUENCER_PLACE_SCRIPTS),$(RESEQUENCER_PLACE_CMD))

$(RESEQUENCER_LAYOUT)/3_place.odb: $(RESEQUENCER_STAMPS)/place.sum
	$(RESEQUENCER_PLACE_CMD)
	@head -14 $(RESEQUENCER_LAYOUT)/place_timing.rpt
	@cat $(RESEQUENCER_LAYOUT)/place_areas.rpt

$(RESEQUENCER_LAYOUT)/3_place.def $(RESEQUENCER_LAYOUT)/3_place.v \
$(RESEQUENCER_LAYOUT)/3_place.spef: $(RESEQUENCER_LAYOUT)/3_place.odb ;

resequencer-place: $(RESEQUENCER_LAYOUT)/3_place.odb resequencer-picture

$(RESEQUENCER_LAYOUT)/resequencer.png: $(RESEQUENCER_LAYOUT)/3_place.def flow/resequencer/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESEQUENCER_LAYOUT)/3_place.def \
	PICTURE_SLICE_LEF=$(RESEQUENCER_SLICE_LEF) PICTURE_PNG=$@ \
	$(OPENROAD) -no_splash -exit flow/resequencer/picture.tcl > $(RESEQUENCER_LAYOUT)/picture.log 2>&1 \
	|| { tail -20 $(RESEQUENCER_LAYOUT)/picture.log; exit 1; }
	@test -s $@

resequencer-picture: $(RESEQUENCER_LAYOUT)/resequencer.png

# ----------------------------------------------------------------------------
# Flat timing across both levels at placement
# ----------------------------------------------------------------------------

# The slice's netlist and estimated wires are written from its placed
# database in one run, so that their names agree.
RESEQUENCER_SLICE_WIRES_CMD = RESEQUENCER_RESULTS=$(RESEQUENCER_FLAT) \
	RESEQUENCER_SLICE_PLACED=$(RESEQUENCER_SLICE_PLACED) \
	$(call PNR_RUN,flow/resequencer/slice_parasitics.tcl,$(RESEQUENCER_FLAT)/slice_parasitics.log)
RESEQUENCER_FLAT_CMD = RESEQUENCER_RESULTS=$(RESEQUENCER_FLAT) RESEQUENCER_SDC=$(RESEQUENCER_SDC) \
	RESEQUENCER_NETLIST=$(RESEQUENCER_LAYOUT)/3_place.v RESEQUENCER_SPEF=$(RESEQUENCER_LAYOUT)/3_place.spef \
	RESEQUENCER_SLICE_NETLIST=$(RESEQUENCER_FLAT)/plane_slice.v \
	RESEQUENCER_SLICE_SPEF=$(RESEQUENCER_FLAT)/plane_slice.spef \
	$(call PNR_RUN,flow/resequencer/flat_timing.tcl,$(RESEQUENCER_FLAT)/flat_timing.log)

$(RESEQUENCER_STAMPS)/flat.sum: FORCE $(RESEQUENCER_LAYOUT)/3_place.odb $(RESEQUENCER_SLICE_PLACED)
	$(call content_stamp,$@,$(RESEQUENCER_LAYOUT)/3_place.v $(RESEQUENCER_LAYOUT)/3_place.spef \
		$(RESEQUENCER_SLICE_PLACED) $(RESEQUENCER_SDC) $(RESEQUENCER_FLAT_SCRIPTS),$(RESEQUENCER_SLICE_WIRES_CMD) $(RESEQUENCER_FLAT_CMD))

$(RESEQUENCER_FLAT)/flat_timing.rpt: $(RESEQUENCER_STAMPS)/flat.sum
	@mkdir -p $(RESEQUENCER_FLAT)
	$(RESEQUENCER_SLICE_WIRES_CMD)
	$(RESEQUENCER_FLAT_CMD)
	@head -15 $@

resequencer-flat-timing: $(RESEQUENCER_FLAT)/flat_timing.rpt

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

resequencer-check: $(RESEQUENCER_LAYOUT)/3_place.def
	CHECK_DEF=$(RESEQUENCER_LAYOUT)/3_place.def CHECK_SLICE_LEF=$(RESEQUENCER_SLICE_LEF) \
	CHECK_REPORT=$(RESEQUENCER_LAYOUT)/check.rpt \
	$(call PNR_RUN,flow/resequencer/check_floorplan.tcl,$(RESEQUENCER_LAYOUT)/check.log)
	@cat $(RESEQUENCER_LAYOUT)/check.rpt
