# ============================================================================
# scan.mk  Scan shift through every chain of the netlists
# ============================================================================

# The routed netlists by default. The top's netlist holds the slices as
# black boxes, so the slice netlist is read beside it.
SCAN_SLICE_NETLIST ?= build/plane_slice/final/6_final.v
SCAN_TOP_NETLIST   ?= build/resequencer/final/6_final.v
SCAN_SLICE_CHAINS  ?= build/plane_slice/scan_chains.rpt
SCAN_TOP_CHAINS    ?= build/resequencer/layout/scan_chains.rpt
SCAN_LEVELS        ?= plane_slice resequencer
SCAN_SEED          ?= 1
SCAN_OUT           ?= build/scan

# Chains broken in the copy that scan-shift-fault runs
SCAN_FAULT_BYPASS ?= 2
SCAN_FAULT_CUT    ?= 5

CLEAN_DIRS += $(SCAN_OUT)

.PHONY: scan-shift scan-shift-plane_slice scan-shift-resequencer scan-shift-fault

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

SCAN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT      := $(addprefix $(SCAN_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
SCAN_KIT_SEQ  := $(SCAN_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SCAN_KIT_FILL := $(SCAN_CELL_DIR)/empty.v

SCAN_MODELS := $(SCAN_KIT) $(SCAN_KIT_FILL) $(SCAN_OUT)/models/seq_R.v \
	$(SCAN_OUT)/models/cells_L.v $(SCAN_OUT)/models/cells_SL.v \
	sim/ICGx1_ASAP7_75t_R.v macros/fakeram_256x128.v macros/fakeram7_256x32.v \
	macros/fakeregfile_64x64.v

# The project's clock-gate model takes the place of the kit's
$(SCAN_OUT)/models/seq_R.v: $(SCAN_KIT_SEQ)
	@mkdir -p $(dir $@)
	awk '/^module ICGx1_ASAP7_75t_R /{skip = 1} !skip {print} skip && /^endmodule/{skip = 0}' $< > $@

# The kit has models of its RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are the RVT ones under the other suffix.
$(SCAN_OUT)/models/cells_%.v: $(SCAN_KIT) $(SCAN_KIT_SEQ) $(SCAN_KIT_FILL)
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# ----------------------------------------------------------------------------
# Shift of each level
# ----------------------------------------------------------------------------

# $(call scan_shift,level,bench,netlists,chain table options,folder)
define scan_shift
	@mkdir -p $(5)
	@for netlist in $(3); do test -f $$netlist || { echo "scan shift: no netlist $$netlist"; exit 1; }; done
	python3 tests/scan_chains.py --level $(1) $(4) --output $(5)/chains.txt
	@printf '%s\n' $(SCAN_MODELS) $(3) tests/scan_shift_check.sv tests/$(2).sv \
		+chains=$(5)/chains.txt > $(5)/files.f
	@start=$$(date +%s); \
	$(call SIM_RUN,$(5)/files.f,$(2),$(SCAN_SEED),$(5)/shift.log); \
	echo "scan shift: $(1) ran $$(( $$(date +%s) - start )) s"
	@grep -E '^chain ' $(5)/shift.log
	@grep -E '^scan shift: $(1), every chain passes$$' $(5)/shift.log
endef

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

scan-shift-plane_slice: $(SCAN_MODELS)
	$(call scan_shift,plane_slice,scan_shift_slice_tb,$(SCAN_SLICE_NETLIST),\
		--slice-report $(SCAN_SLICE_CHAINS),$(SCAN_OUT)/plane_slice)

scan-shift-resequencer: $(SCAN_MODELS)
	$(call scan_shift,resequencer,scan_shift_top_tb,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),\
		--slice-report $(SCAN_SLICE_CHAINS) --top-report $(SCAN_TOP_CHAINS) \
		--top-netlist $(SCAN_TOP_NETLIST),$(SCAN_OUT)/resequencer)

# ----------------------------------------------------------------------------
# The check on a broken slice
# ----------------------------------------------------------------------------

# One chain loses its last flip-flop and another its scan input. The run
# must fail on exactly those two, with the shorter chain found one shorter
# and of the other polarity.
SCAN_FAULT_OUT := $(SCAN_OUT)/fault

scan-shift-fault: $(SCAN_MODELS)
	@mkdir -p $(SCAN_FAULT_OUT)
	python3 tests/scan_fault.py break --netlist $(SCAN_SLICE_NETLIST) --report $(SCAN_SLICE_CHAINS) \
		--bypass $(SCAN_FAULT_BYPASS) --cut $(SCAN_FAULT_CUT) --output $(SCAN_FAULT_OUT)/plane_slice.v
	python3 tests/scan_chains.py --level plane_slice --slice-report $(SCAN_SLICE_CHAINS) \
		--output $(SCAN_FAULT_OUT)/chains.txt
	@printf '%s\n' $(SCAN_MODELS) $(SCAN_FAULT_OUT)/plane_slice.v tests/scan_shift_check.sv \
		tests/scan_shift_slice_tb.sv +chains=$(SCAN_FAULT_OUT)/chains.txt > $(SCAN_FAULT_OUT)/files.f
	@if ( $(call SIM_RUN,$(SCAN_FAULT_OUT)/files.f,scan_shift_slice_tb,$(SCAN_SEED),$(SCAN_FAULT_OUT)/shift.log) ) > /dev/null; then \
		echo "scan shift fault: the broken slice passed"; exit 1; fi
	@grep -E '^chain ' $(SCAN_FAULT_OUT)/shift.log
	python3 tests/scan_fault.py expect --log $(SCAN_FAULT_OUT)/shift.log --chains $(SCAN_FAULT_OUT)/chains.txt \
		--bypass $(SCAN_FAULT_BYPASS) --cut $(SCAN_FAULT_CUT)
