# ============================================================================
# gds.mk  GDS merge of a routed DEF with its cells
# ============================================================================

KLAYOUT     ?= klayout
GDS_PYTHON  ?= python3
ASAP7_DIR   := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
ASAP7_GDS   := $(foreach flavor,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# $(call GDS_MERGE,top,final folder,macro masters,extra LEF and GDS pairs)
# The technology file lists its LEFs relative to the DEF's folder, as the
# reader expects; memories without a layout are allowed to stay empty. The
# merged file is written again without dates, so that a rebuild of the same
# layout gives the same file.
define GDS_MERGE
	$(GDS_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(2)/klayout.lyt \
		--lef-files $(ASAP7_LEFS) $(foreach macro,$(3),$(ASAP7_DIR)/lef/$(macro).lef) $(filter %.lef,$(4)) \
		--reference-dir $(2)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(2)/6_final.def \
		-rd in_files="$(ASAP7_GDS) $(filter %.gds,$(4))" -rd seal_file="" \
		-rd out_file=$(2)/6_final.gds -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1 \
		|| { tail -20 $(2)/gds.log; exit 1; }
	@if grep -q '^\[ERROR\]' $(2)/gds.log; then grep '^\[ERROR\]' $(2)/gds.log | head; exit 1; fi
	$(KLAYOUT) -zz -rd gds=$(2)/6_final.gds -r flow/common/gds_plain.py >> $(2)/gds.log 2>&1 \
		|| { tail -5 $(2)/gds.log; exit 1; }
endef
