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
RESEQUENCER_LAYOUT_SDC := constraints/resequencer_layout.sdc
RESEQUENCER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*

RESEQUENCER_SLICE_LEF    := $(PLANE_SLICE_VIEWS)/plane_slice.lef
RESEQUENCER_SLICE_LIB    := $(PLANE_SLICE_VIEWS)/plane_slice_ss.lib
RESEQUENCER_SLICE_FF_LIB := $(PLANE_SLICE_VIEWS)/plane_slice_ff.lib
RESEQUENCER_SLICE_PLACED := $(PLANE_SLICE_LAYOUT)/3_place.odb

RESEQUENCER_COMMON_SCRIPTS := flow/resequencer/settings.tcl flow/resequencer/libraries.tcl flow/resequencer/geometry.tcl
RESEQUENCER_FLOORPLAN_SCRIPTS := $(RESEQUENCER_COMMON_SCRIPTS) \
	flow/resequencer/floorplan.tcl flow/resequencer/power.tcl \
	flow/common/check_supplies.tcl flow/common/scan_swap.tcl
RESEQUENCER_PLACE_SCRIPTS := $(RESEQUENCER_COMMON_SCRIPTS) \
	flow/resequencer/place.tcl flow/resequencer/report_paths.tcl \
	flow/resequencer/report_areas.tcl flow/common/check_supplies.tcl \
	flow/common/scan_stitch.tcl flow/common/scan_nets.tcl flow/common/hooks.tcl $(LAYOUT_HOOK_FILES)
RESEQUENCER_FLAT_SCRIPTS := flow/resequencer/settings.tcl flow/common/libraries.tcl \
	flow/resequencer/flat_timing.tcl

RESEQUENCER         := build/resequencer
RESEQUENCER_STAMPS  := $(RESEQUENCER)/stamps
RESEQUENCER_SYNTH   := $(RESEQUENCER)/synth
RESEQUENCER_LAYOUT  := $(RESEQUENCER)/layout
RESEQUENCER_FLAT    := $(RESEQUENCER)/flat
RESEQUENCER_FINAL   := $(RESEQUENCER)/final

RESEQUENCER_ENV = RESEQUENCER_RESULTS=$(RESEQUENCER_LAYOUT) RESEQUENCER_SDC=$(RESEQUENCER_SDC) \
	RESEQUENCER_LAYOUT_SDC=$(RESEQUENCER_LAYOUT_SDC) \
	RESEQUENCER_NETLIST=$(RESEQUENCER_SYNTH)/resequencer.v \
	RESEQUENCER_SLICE_LEF=$(RESEQUENCER_SLICE_LEF) RESEQUENCER_SLICE_LIB=$(RESEQUENCER_SLICE_LIB) \
	RESEQUENCER_SLICE_SS=$(RESEQUENCER_SLICE_LIB) RESEQUENCER_SLICE_FF=$(RESEQUENCER_SLICE_FF_LIB) \
	RESEQUENCER_FINAL=$(RESEQUENCER_FINAL)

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
# Clock trees, global route, detailed route, routed repair, final
# ----------------------------------------------------------------------------

RESEQUENCER_STAGE_SCRIPTS := flow/resequencer/settings.tcl flow/resequencer/open_stage.tcl \
	flow/common/open_stage.tcl flow/common/hooks.tcl flow/common/libraries.tcl \
	flow/common/read_constraints.tcl flow/common/timing_report.tcl flow/common/cell_report.tcl \
	flow/common/check_supplies.tcl $(LAYOUT_HOOK_FILES)

# $(call top_stage,name,script,input database,output database)
define top_stage
RESEQUENCER_$(1)_CMD = $$(RESEQUENCER_ENV) $$(call PNR_RUN,$(2),$$(RESEQUENCER_LAYOUT)/$(1).log)

$$(RESEQUENCER_STAMPS)/$(1).sum: FORCE $(3) $$(RESEQUENCER_SLICE_LIB) $$(RESEQUENCER_SLICE_FF_LIB)
	$$(call content_stamp,$$@,$(3) $$(RESEQUENCER_SDC) $$(RESEQUENCER_LAYOUT_SDC) $$(RESEQUENCER_SLICE_LIB) $$(RESEQUENCER_SLICE_FF_LIB) $(2) $$(RESEQUENCER_STAGE_SCRIPTS),$$(RESEQUENCER_$(1)_CMD))

$(4): $$(RESEQUENCER_STAMPS)/$(1).sum
	@mkdir -p $$(dir $(4))
	$$(RESEQUENCER_$(1)_CMD)
endef

$(eval $(call top_stage,cts,flow/resequencer/cts.tcl,$(RESEQUENCER_LAYOUT)/3_place.odb,$(RESEQUENCER_LAYOUT)/4_cts.odb))
$(eval $(call top_stage,grt,flow/resequencer/grt.tcl,$(RESEQUENCER_LAYOUT)/4_cts.odb,$(RESEQUENCER_LAYOUT)/5_1_grt.odb))
$(eval $(call top_stage,drt,flow/resequencer/drt.tcl,$(RESEQUENCER_LAYOUT)/5_1_grt.odb,$(RESEQUENCER_LAYOUT)/5_2_route.odb))
$(eval $(call top_stage,eco,flow/resequencer/eco.tcl,$(RESEQUENCER_LAYOUT)/5_2_route.odb,$(RESEQUENCER_LAYOUT)/5_3_eco.odb))
$(eval $(call top_stage,final,flow/resequencer/final.tcl,$(RESEQUENCER_LAYOUT)/5_3_eco.odb,$(RESEQUENCER_FINAL)/6_final.odb))

$(RESEQUENCER_FINAL)/6_final.def $(RESEQUENCER_FINAL)/6_final.v $(RESEQUENCER_FINAL)/6_final.spef: $(RESEQUENCER_FINAL)/6_final.odb ;

# The slices' own GDS is merged under their instances.
$(RESEQUENCER_FINAL)/6_final.gds: $(RESEQUENCER_FINAL)/6_final.def $(PLANE_SLICE_FINAL)/6_final.gds \
		$(RESEQUENCER_SLICE_LEF) flow/common/gds.mk flow/common/gds_plain.py
	$(call GDS_MERGE,resequencer,$(RESEQUENCER_FINAL),$(PLANE_SLICE_MACROS),$(RESEQUENCER_SLICE_LEF) $(PLANE_SLICE_FINAL)/6_final.gds)

resequencer-cts: $(RESEQUENCER_LAYOUT)/4_cts.odb
resequencer-grt: $(RESEQUENCER_LAYOUT)/5_1_grt.odb
resequencer-route: $(RESEQUENCER_LAYOUT)/5_2_route.odb
resequencer-eco: $(RESEQUENCER_LAYOUT)/5_3_eco.odb
# The top's sign-off reads the slice's views at every corner, the typical one
# too, which no layout stage needs.
resequencer-final: $(RESEQUENCER_FINAL)/6_final.gds plane_slice-abstract

$(RESEQUENCER_FINAL)/resequencer.png: $(RESEQUENCER_FINAL)/6_final.def flow/resequencer/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESEQUENCER_FINAL)/6_final.def \
	PICTURE_SLICE_LEF=$(RESEQUENCER_SLICE_LEF) PICTURE_PNG=$@ \
	$(OPENROAD) -no_splash -exit flow/resequencer/picture.tcl > $(RESEQUENCER_FINAL)/picture.log 2>&1 \
	|| { tail -20 $(RESEQUENCER_FINAL)/picture.log; exit 1; }
	@test -s $@

resequencer-final-picture: $(RESEQUENCER_FINAL)/resequencer.png

.PHONY: resequencer-cts resequencer-grt resequencer-route resequencer-eco resequencer-final \
	resequencer-final-picture

# ----------------------------------------------------------------------------
# Flat timing across both levels on the routed netlists
# ----------------------------------------------------------------------------

# Each level's final netlist and extracted wires, the slices' by instance,
# in every mode at SS and FF, one session each.
RESEQUENCER_FLAT_MODES   := func shift
RESEQUENCER_FLAT_CORNERS := ss ff
RESEQUENCER_FLAT_INPUTS  := $(RESEQUENCER_FINAL)/6_final.v $(RESEQUENCER_FINAL)/6_final.spef \
	$(PLANE_SLICE_FINAL)/6_final.v $(PLANE_SLICE_FINAL)/6_final.spef
RESEQUENCER_FLAT_REPORTS := $(foreach mode,$(RESEQUENCER_FLAT_MODES),$(foreach corner,$(RESEQUENCER_FLAT_CORNERS),$(RESEQUENCER_FLAT)/flat_$(mode)_$(corner).rpt))

# $(call RESEQUENCER_FLAT_RUN,mode_corner,folder,top netlist,top parasitics)
RESEQUENCER_FLAT_RUN = RESEQUENCER_RESULTS=$(2) FLAT_MODE=$(word 1,$(subst _, ,$(1))) \
	FLAT_CORNER=$(word 2,$(subst _, ,$(1))) FLAT_MODE_SDC=constraints/resequencer_$(word 1,$(subst _, ,$(1))).sdc \
	FLAT_SLICE_SDC=constraints/plane_slice_$(word 1,$(subst _, ,$(1))).sdc \
	RESEQUENCER_NETLIST=$(3) RESEQUENCER_SPEF=$(4) \
	RESEQUENCER_SLICE_NETLIST=$(PLANE_SLICE_FINAL)/6_final.v \
	RESEQUENCER_SLICE_SPEF=$(PLANE_SLICE_FINAL)/6_final.spef \
	$(call PNR_RUN,flow/resequencer/flat_timing.tcl,$(2)/flat_$(1).log)

# $(call RESEQUENCER_FLAT_CMD,mode_corner)
RESEQUENCER_FLAT_CMD = $(call RESEQUENCER_FLAT_RUN,$(1),$(RESEQUENCER_FLAT),$(RESEQUENCER_FINAL)/6_final.v,$(RESEQUENCER_FINAL)/6_final.spef)

$(RESEQUENCER_STAMPS)/flat_%.sum: FORCE $(RESEQUENCER_FINAL)/6_final.odb $(PLANE_SLICE_FINAL)/6_final.odb
	$(call content_stamp,$@,$(RESEQUENCER_FLAT_INPUTS) $(RESEQUENCER_FLAT_SCRIPTS) \
		constraints/resequencer_func.sdc constraints/resequencer_shift.sdc \
		constraints/plane_slice_func.sdc constraints/plane_slice_shift.sdc,$(call RESEQUENCER_FLAT_CMD,$*))

$(RESEQUENCER_FLAT)/flat_%.rpt: $(RESEQUENCER_STAMPS)/flat_%.sum
	@mkdir -p $(RESEQUENCER_FLAT)
	$(call RESEQUENCER_FLAT_CMD,$*)

# Every report must give both slacks, and neither may be negative. Each
# slice interface must be timed in the modes that time it, with no negative
# slack and no outside delay over the slice's budget at any of the eight
# slices.
resequencer-flat-timing: $(RESEQUENCER_FLAT_REPORTS)
	@python3 flow/resequencer/flat_verdict.py $(RESEQUENCER_FLAT_REPORTS)
	@python3 flow/resequencer/port_budgets.py -o $(RESEQUENCER_FLAT)/port_budgets.rst $(RESEQUENCER_FLAT_REPORTS)

# ----------------------------------------------------------------------------
# Port budgets from the top's placements
# ----------------------------------------------------------------------------

# The slice's budgets are derived from the worst outside delay of each
# interface over the eight placements and both corners, with BUDGET_MARGIN ps
# to spare, and written into the slice's constraints and sign-off
# configuration. BUDGET_SOURCE=placement times the top flat after its clock
# trees, on estimated wires, with the routed slice of the layout before;
# BUDGET_SOURCE=routed takes the flat timing reports of the routed top.
RESEQUENCER_BUDGETS := $(RESEQUENCER)/budgets
RESEQUENCER_BUDGET_REPORTS := $(foreach mode,$(RESEQUENCER_FLAT_MODES),$(foreach corner,$(RESEQUENCER_FLAT_CORNERS),$(RESEQUENCER_BUDGETS)/flat_$(mode)_$(corner).rpt))
BUDGET_MARGIN ?= 10
BUDGET_SOURCE ?= routed
BUDGET_REPORTS = $(if $(filter placement,$(BUDGET_SOURCE)),$(RESEQUENCER_BUDGET_REPORTS),$(RESEQUENCER_FLAT_REPORTS))

$(RESEQUENCER_LAYOUT)/4_cts.v: $(RESEQUENCER_LAYOUT)/4_cts.odb flow/resequencer/cts_netlist.tcl
	$(RESEQUENCER_ENV) $(call PNR_RUN,flow/resequencer/cts_netlist.tcl,$(RESEQUENCER_LAYOUT)/cts_netlist.log)

$(RESEQUENCER_LAYOUT)/4_cts_ss.spef $(RESEQUENCER_LAYOUT)/4_cts_ff.spef: $(RESEQUENCER_LAYOUT)/4_cts.v ;

$(RESEQUENCER_BUDGETS)/flat_%.rpt: $(RESEQUENCER_LAYOUT)/4_cts.v $(RESEQUENCER_LAYOUT)/4_cts_ss.spef \
		$(PLANE_SLICE_FINAL)/6_final.odb $(RESEQUENCER_FLAT_SCRIPTS) constraints/resequencer_func.sdc \
		constraints/resequencer_shift.sdc constraints/plane_slice_func.sdc constraints/plane_slice_shift.sdc
	@mkdir -p $(RESEQUENCER_BUDGETS)
	$(call RESEQUENCER_FLAT_RUN,$*,$(RESEQUENCER_BUDGETS),$(RESEQUENCER_LAYOUT)/4_cts.v,$(RESEQUENCER_LAYOUT)/4_cts_$(word 2,$(subst _, ,$*)).spef)

# The budgets that the placements ask for, and their writing
resequencer-budgets: $(BUDGET_REPORTS)
	@python3 flow/resequencer/derive_budgets.py --margin $(BUDGET_MARGIN) $(BUDGET_REPORTS)

resequencer-budgets-write: $(BUDGET_REPORTS)
	python3 flow/resequencer/derive_budgets.py --margin $(BUDGET_MARGIN) \
		--func-sdc constraints/plane_slice_func.sdc --shift-sdc constraints/plane_slice_shift.sdc \
		--layout-sdc constraints/plane_slice_layout.sdc --toml signoff/plane_slice.toml $(BUDGET_REPORTS)

# Reports of one mode only, and constraints without an interface's line,
# must each fail with their own message.
resequencer-budgets-fault: $(RESEQUENCER_FLAT)/flat_func_ss.rpt $(RESEQUENCER_FLAT)/flat_shift_ss.rpt
	@mkdir -p $(RESEQUENCER_FLAT_FAULTS)
	! python3 flow/resequencer/derive_budgets.py --margin 10 $(RESEQUENCER_FLAT)/flat_func_ss.rpt \
		> $(RESEQUENCER_FLAT_FAULTS)/derive_mode.log
	grep -q 'both func and shift are needed' $(RESEQUENCER_FLAT_FAULTS)/derive_mode.log
	grep -v 'merge_outputs$$' constraints/plane_slice_func.sdc > $(RESEQUENCER_FLAT_FAULTS)/derive_cut.sdc
	! python3 flow/resequencer/derive_budgets.py --margin 10 --func-sdc $(RESEQUENCER_FLAT_FAULTS)/derive_cut.sdc \
		$(RESEQUENCER_FLAT)/flat_func_ss.rpt $(RESEQUENCER_FLAT)/flat_shift_ss.rpt > $(RESEQUENCER_FLAT_FAULTS)/derive_cut.log
	grep -q '0 lines set the max delay of \$$merge_outputs' $(RESEQUENCER_FLAT_FAULTS)/derive_cut.log
	@echo "derive budgets: each bad input fails"

.PHONY: resequencer-budgets resequencer-budgets-write resequencer-budgets-fault

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

resequencer-check: $(RESEQUENCER_LAYOUT)/3_place.def
	CHECK_DEF=$(RESEQUENCER_LAYOUT)/3_place.def CHECK_SLICE_LEF=$(RESEQUENCER_SLICE_LEF) \
	CHECK_REPORT=$(RESEQUENCER_LAYOUT)/check.rpt \
	$(call PNR_RUN,flow/resequencer/check_floorplan.tcl,$(RESEQUENCER_LAYOUT)/check.log)
	@cat $(RESEQUENCER_LAYOUT)/check.rpt

# ----------------------------------------------------------------------------
# The flat timing check on bad inputs
# ----------------------------------------------------------------------------

# A report with a setup miss, one with a figure cut out, and a session
# without the top's parasitics must each fail with their own message.
RESEQUENCER_FLAT_FAULTS := $(RESEQUENCER_FLAT)/faults

resequencer-flat-timing-fault: $(RESEQUENCER_FLAT)/flat_func_ss.rpt resequencer-flat-budgets-fault
	@mkdir -p $(RESEQUENCER_FLAT_FAULTS)
	sed 's/^setup WNS .*/setup WNS                    -12.5 ps/; s/^setup endpoints < 0 .*/setup endpoints < 0               3/' \
		$< > $(RESEQUENCER_FLAT_FAULTS)/miss.rpt
	grep -v '^hold WNS' $< > $(RESEQUENCER_FLAT_FAULTS)/cut.rpt
	! python3 flow/resequencer/flat_verdict.py $(RESEQUENCER_FLAT_FAULTS)/miss.rpt > $(RESEQUENCER_FLAT_FAULTS)/miss.log
	grep -q 'setup -12.5 ps.*FAIL' $(RESEQUENCER_FLAT_FAULTS)/miss.log
	! python3 flow/resequencer/flat_verdict.py $(RESEQUENCER_FLAT_FAULTS)/cut.rpt > $(RESEQUENCER_FLAT_FAULTS)/cut.log
	grep -q 'no line for hold WNS' $(RESEQUENCER_FLAT_FAULTS)/cut.log
	! RESEQUENCER_RESULTS=$(RESEQUENCER_FLAT_FAULTS) FLAT_MODE=func FLAT_CORNER=ss \
		FLAT_MODE_SDC=constraints/resequencer_func.sdc FLAT_SLICE_SDC=constraints/plane_slice_func.sdc \
		RESEQUENCER_NETLIST=$(RESEQUENCER_FINAL)/6_final.v RESEQUENCER_SPEF=$(RESEQUENCER_FLAT_FAULTS)/missing.spef \
		RESEQUENCER_SLICE_NETLIST=$(PLANE_SLICE_FINAL)/6_final.v RESEQUENCER_SLICE_SPEF=$(PLANE_SLICE_FINAL)/6_final.spef \
		$(call PNR_TRY,flow/resequencer/flat_timing.tcl) > $(RESEQUENCER_FLAT_FAULTS)/missing.log 2>&1
	grep -q 'flat timing: no file .*missing.spef' $(RESEQUENCER_FLAT_FAULTS)/missing.log
	@echo "flat timing: each bad input fails"

# A slice interface with a negative slack, one over its budget, one cut out,
# one that cannot be read and one with no path must each fail with their own
# message.
resequencer-flat-budgets-fault: $(RESEQUENCER_FLAT)/flat_func_ss.rpt
	@mkdir -p $(RESEQUENCER_FLAT_FAULTS)
	sed -E 's/^(5 +link +setup +[0-9]+ +[0-9]+ +)[0-9.]+/\1-12.5/' $< > $(RESEQUENCER_FLAT_FAULTS)/budget_miss.rpt
	sed -E 's/^(1 +merge_out +setup( +\S+){5} +)\S+/\1-3.0/' $< > $(RESEQUENCER_FLAT_FAULTS)/budget_over.rpt
	sed -E '/^3 +merge_out +hold /d' $< > $(RESEQUENCER_FLAT_FAULTS)/budget_cut.rpt
	sed -E 's/^(6 +merge_in +setup +[0-9]+ +[0-9]+ +)[0-9.]+/\1n\/a/' $< > $(RESEQUENCER_FLAT_FAULTS)/budget_unread.rpt
	sed -E 's/^(2 +link +hold +[0-9]+) +[0-9]+ .*/\1 0 none none none none -/' $< > $(RESEQUENCER_FLAT_FAULTS)/budget_untimed.rpt
	! python3 flow/resequencer/port_budgets.py $(RESEQUENCER_FLAT_FAULTS)/budget_miss.rpt > $(RESEQUENCER_FLAT_FAULTS)/budget_miss.log
	grep -q 'slice 5 link setup: flat slack -12.5 ps' $(RESEQUENCER_FLAT_FAULTS)/budget_miss.log
	! python3 flow/resequencer/port_budgets.py $(RESEQUENCER_FLAT_FAULTS)/budget_over.rpt > $(RESEQUENCER_FLAT_FAULTS)/budget_over.log
	grep -q 'slice 1 merge_out setup: outside delay .* margin -3.0 ps' $(RESEQUENCER_FLAT_FAULTS)/budget_over.log
	! python3 flow/resequencer/port_budgets.py $(RESEQUENCER_FLAT_FAULTS)/budget_cut.rpt > $(RESEQUENCER_FLAT_FAULTS)/budget_cut.log
	grep -q 'no line for slice 3 merge_out hold' $(RESEQUENCER_FLAT_FAULTS)/budget_cut.log
	! python3 flow/resequencer/port_budgets.py $(RESEQUENCER_FLAT_FAULTS)/budget_unread.rpt > $(RESEQUENCER_FLAT_FAULTS)/budget_unread.log
	grep -q 'unparsed line .*6 *merge_in *setup' $(RESEQUENCER_FLAT_FAULTS)/budget_unread.log
	! python3 flow/resequencer/port_budgets.py $(RESEQUENCER_FLAT_FAULTS)/budget_untimed.rpt > $(RESEQUENCER_FLAT_FAULTS)/budget_untimed.log
	grep -q 'slice 2 link hold: no path through the interface' $(RESEQUENCER_FLAT_FAULTS)/budget_untimed.log
	@echo "port budgets: each bad input fails"

.PHONY: resequencer-flat-timing-fault resequencer-flat-budgets-fault
