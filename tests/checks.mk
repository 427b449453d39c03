# ============================================================================
# checks.mk  Grant-to-output latency and four-state checks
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

LATENCY_OUT           ?= build/checks-latency
LATENCY_TOP_NETLIST   ?= build/resequencer/final/6_final.v
LATENCY_SLICE_NETLIST ?= build/plane_slice/final/6_final.v
LATENCY_TABLE         ?= doc/latency_table.rst
LATENCY_SEED          ?= 1

CLEAN_DIRS += $(LATENCY_OUT)

.PHONY: latency latency-netlist latency-table latency-fault latency-netlist-fault

# $(call latency_run,file list,log)
define latency_run
	$(call SIM_RUN,$(1),latency_tb,$(LATENCY_SEED),$(2))
	@grep -E '^plane [0-7] ' $(2)
	@grep -E '^latency: every plane [0-9]+ cycles$$' $(2)
endef

latency:
	$(call check_files,$(LATENCY_OUT)/rtl/latency.f,+define+LATENCY_MERGE_PROBE tests/latency_tb.sv)
	$(call latency_run,$(LATENCY_OUT)/rtl/latency.f,$(LATENCY_OUT)/rtl/latency.log)

# Cell models of the netlists. The kit has models of its RVT cells only; the
# LVT and SLVT cells have the same functions, so their models are the RVT
# ones under the other suffix. The project's clock-gate model takes the place
# of the kit's, as in the RTL runs.
LATENCY_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LATENCY_KIT      := $(addprefix $(LATENCY_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) $(LATENCY_CELL_DIR)/empty.v
LATENCY_KIT_SEQ  := $(LATENCY_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
LATENCY_MODELS   := $(LATENCY_KIT) $(LATENCY_OUT)/models/seq_R.v \
	$(LATENCY_OUT)/models/cells_L.v $(LATENCY_OUT)/models/cells_SL.v $(CHECKS_MODELS)

$(LATENCY_OUT)/models/seq_R.v: $(LATENCY_KIT_SEQ)
	@mkdir -p $(dir $@)
	awk '/^module ICGx1_ASAP7_75t_R /{skip = 1} !skip {print} skip && /^endmodule/{skip = 0}' $< > $@

$(LATENCY_OUT)/models/cells_%.v: $(LATENCY_KIT) $(LATENCY_KIT_SEQ)
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# The routed netlists are read where the layout leaves them, so that a new
# layout is measured as soon as it is written. They are not prerequisites,
# because that would run the layout stages.
latency-netlist: $(LATENCY_MODELS)
	@for netlist in $(LATENCY_TOP_NETLIST) $(LATENCY_SLICE_NETLIST); do \
		test -f $$netlist || { echo "latency: no netlist $$netlist"; exit 1; }; done
	@mkdir -p $(LATENCY_OUT)/netlist
	@printf '%s\n' $(LATENCY_MODELS) $(CHECKS_RTL)/resequencer_pkg.sv $(LATENCY_TOP_NETLIST) \
		$(LATENCY_SLICE_NETLIST) tests/latency_tb.sv > $(LATENCY_OUT)/netlist/latency.f
	$(call latency_run,$(LATENCY_OUT)/netlist/latency.f,$(LATENCY_OUT)/netlist/latency.log)

# The table is written only when all sixteen figures agree and meet the limit
latency-table: latency latency-netlist
	python3 tests/latency_table.py --rtl-log $(LATENCY_OUT)/rtl/latency.log \
		--netlist-log $(LATENCY_OUT)/netlist/latency.log --top-netlist $(LATENCY_TOP_NETLIST) \
		--slice-netlist $(LATENCY_SLICE_NETLIST) --output $(LATENCY_TABLE) --name $(notdir $(LATENCY_TABLE))

# ----------------------------------------------------------------------------
# The latency checks on bad inputs
# ----------------------------------------------------------------------------

# Plane 3's crossbar grant is taken one stage early, in a copy of the RTL and
# in a copy of the top netlist with the last flip-flop of that grant bypassed
# (bit 27 of the merge's slot plane pipe, stage 3 of plane 3). Each run must
# fail on plane 3. A second copy of the RTL sends the read requests one cycle
# late, which the run must find at the slices' pins. The table must fail on
# the broken netlist's log and on a log in which plane 3 alone is one cycle
# late.
LATENCY_FAULT          := $(LATENCY_OUT)/fault
LATENCY_FAULT_REGISTER ?= u_merge.slot_plane_pipe[27]
LATENCY_FAULT_PLANE    := '^plane 3 (no pick measured|latency [0-9]+ to [0-9]+ cycles)|^latency: plane 3 (differs|above)'
LATENCY_FAULT_PINS     := "^latency: cycle [0-9]+ slice pins .* differ from the merge's slot register"

# $(call latency_rtl_fault,name,sed script,changed line,expected line)
define latency_rtl_fault
	@rm -rf $(LATENCY_FAULT)/$(1) && mkdir -p $(LATENCY_FAULT)
	cp -r $(CHECKS_RTL) $(LATENCY_FAULT)/$(1)
	sed -i $(2) $(LATENCY_FAULT)/$(1)/merge.sv
	grep -q $(3) $(LATENCY_FAULT)/$(1)/merge.sv
	! $(MAKE) --no-print-directory latency CHECKS_RTL=$(LATENCY_FAULT)/$(1) LATENCY_OUT=$(LATENCY_FAULT)/$(1)_run \
		> $(LATENCY_FAULT)/$(1)_run.log 2>&1
	grep -E -m 3 $(4) $(LATENCY_FAULT)/$(1)_run/rtl/latency.log
	grep -q 'latency: FAIL' $(LATENCY_FAULT)/$(1)_run/rtl/latency.log
endef

LATENCY_EARLY_GRANT  := 's/^\(  assign crossbar_grant  = \)slot_plane_pipe\[3\];/\1{slot_plane_pipe[3][7:4], slot_plane_pipe[2][3], slot_plane_pipe[3][2:0]};/'
LATENCY_LATE_REQUEST := 's/^\(  assign req_valid       = \)slot_plane_pipe\[0\];/\1slot_plane_pipe[1];/'

latency-fault: latency
	$(call latency_rtl_fault,early_grant,$(LATENCY_EARLY_GRANT),'slot_plane_pipe\[2\]\[3\]',$(LATENCY_FAULT_PLANE))
	$(call latency_rtl_fault,late_request,$(LATENCY_LATE_REQUEST),'req_valid *= slot_plane_pipe\[1\];',$(LATENCY_FAULT_PINS))

	awk '/^plane 3 latency [0-9]+ cycles$$/ {$$4 = $$4 + 1} {print}' $(LATENCY_OUT)/rtl/latency.log \
		> $(LATENCY_FAULT)/late.log
	! python3 tests/latency_table.py --rtl-log $(LATENCY_OUT)/rtl/latency.log --netlist-log $(LATENCY_FAULT)/late.log \
		--top-netlist $(LATENCY_TOP_NETLIST) --slice-netlist $(LATENCY_SLICE_NETLIST) \
		--output $(LATENCY_FAULT)/table_late.rst > $(LATENCY_FAULT)/table_late.log
	grep 'latency table: the figures differ' $(LATENCY_FAULT)/table_late.log
	@test ! -e $(LATENCY_FAULT)/table_late.rst
	@echo "latency: the RTL run and the table fail on a late plane"

latency-netlist-fault: latency $(LATENCY_MODELS)
	@rm -rf $(LATENCY_FAULT)/netlist_run && mkdir -p $(LATENCY_FAULT)
	python3 tests/latency_bypass.py --netlist $(LATENCY_TOP_NETLIST) --register '$(LATENCY_FAULT_REGISTER)' \
		--output $(LATENCY_FAULT)/resequencer.v
	! $(MAKE) --no-print-directory latency-netlist LATENCY_TOP_NETLIST=$(LATENCY_FAULT)/resequencer.v \
		LATENCY_OUT=$(LATENCY_FAULT)/netlist_run > $(LATENCY_FAULT)/netlist_run.log 2>&1
	grep -E $(LATENCY_FAULT_PLANE) $(LATENCY_FAULT)/netlist_run/netlist/latency.log
	grep -q 'latency: FAIL' $(LATENCY_FAULT)/netlist_run/netlist/latency.log

	! python3 tests/latency_table.py --rtl-log $(LATENCY_OUT)/rtl/latency.log \
		--netlist-log $(LATENCY_FAULT)/netlist_run/netlist/latency.log --top-netlist $(LATENCY_FAULT)/resequencer.v \
		--slice-netlist $(LATENCY_SLICE_NETLIST) --output $(LATENCY_FAULT)/table_broken.rst \
		> $(LATENCY_FAULT)/table_broken.log
	grep 'latency table: .*no closing line' $(LATENCY_FAULT)/table_broken.log
	@test ! -e $(LATENCY_FAULT)/table_broken.rst
	@echo "latency: the netlist run and the table fail on a broken netlist"

# ----------------------------------------------------------------------------
# No unknown output after reset
# ----------------------------------------------------------------------------

four-state:
	$(call check_files,$(CHECKS_OUT)/four_state.f,tests/four_state_tb.sv)
	$(call SIM_RUN,$(CHECKS_OUT)/four_state.f,four_state_tb,1,$(CHECKS_OUT)/four_state.log)
	@grep -E '^four-state: no unknown output after reset$$' $(CHECKS_OUT)/four_state.log

CI_TARGETS += latency latency-fault four-state

# ----------------------------------------------------------------------------
# Rejoin weak points
# ----------------------------------------------------------------------------

WEAK_OUT       ?= build/checks-weak
WEAK_SCENARIOS := late_report stale_report late_head
WEAK_BENCH     := tb/resequencer_cell_pkg.sv tb/resequencer_model.sv tb/fabric_model.sv \
	tb/traffic_manager_model.sv tb/register_host.sv tests/rejoin_tb.sv

CLEAN_DIRS += $(WEAK_OUT)

.PHONY: weak-points

# One run a scenario, chosen by a define
weak-point-%:
	$(call check_files,$(WEAK_OUT)/$*.f,+define+WEAK_SCENARIO_$* $(WEAK_BENCH))
	$(call SIM_RUN,$(WEAK_OUT)/$*.f,rejoin_tb,1,$(WEAK_OUT)/$*.log)
	@grep -E '^weak points: $* reached, 0 errors, PASS$$' $(WEAK_OUT)/$*.log

# Every scenario runs, and the target fails at the end if any of them failed
weak-points:
	@failed=""; \
	for scenario in $(WEAK_SCENARIOS); do \
		$(MAKE) --no-print-directory weak-point-$$scenario > /dev/null 2>&1 || failed="$$failed $$scenario"; \
		grep -h -E '^weak points: ' $(WEAK_OUT)/$$scenario.log || echo "weak points: $$scenario ended without a summary"; \
	done; \
	if [ -n "$$failed" ]; then echo "weak points: failed:$$failed"; exit 1; fi

# The bench also builds in Verilator, which the sign-off command runs
.PHONY: weak-points-lint

weak-points-lint:
	$(call check_files,$(WEAK_OUT)/lint.f,$(WEAK_BENCH))
	verilator --lint-only --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD --top-module rejoin_tb -Itb -Irtl -f $(WEAK_OUT)/lint.f > $(WEAK_OUT)/lint.log 2>&1 \
		|| { tail -20 $(WEAK_OUT)/lint.log; exit 1; }
	@! grep -E '^%(Error|Warning)' $(WEAK_OUT)/lint.log
	@echo "weak points: the bench lints clean in Verilator"

# Two copies of the RTL each lose a piece of the failure and rejoin rules.
# In the first, a rejoin report no longer owes the flag of a plane that the
# merge passed while it rejoined, and the late-head run must fail because
# the source's next cell from the plane leaves unflagged. In the second, a
# pick at the failover proof point no longer clears the failure-loss mark,
# and the stale-report run must fail on the flags of rounds sent after the
# failover time.
WEAK_FAULT         := $(WEAK_OUT)/fault
WEAK_NO_PASS_FLAG  := 's/^\(    assign rejoin_passed = \).*;$$/\11\x27b0;/'
WEAK_NO_PROOF      := 's/{PLANES{proof_reached\[source\]}} & proof_planes;/{PLANES{1\x27b0}};/'

.PHONY: weak-points-fault

# $(call weak_fault,name,sed script,changed line,scenario,expected line)
define weak_fault
	@rm -rf $(WEAK_FAULT)/$(1) $(WEAK_FAULT)/$(1)_run && mkdir -p $(WEAK_FAULT)
	cp -r $(CHECKS_RTL) $(WEAK_FAULT)/$(1)
	sed -i $(2) $(WEAK_FAULT)/$(1)/merge.sv
	grep -q -F $(3) $(WEAK_FAULT)/$(1)/merge.sv
	! $(MAKE) --no-print-directory weak-point-$(4) CHECKS_RTL=$(WEAK_FAULT)/$(1) WEAK_OUT=$(WEAK_FAULT)/$(1)_run \
		> $(WEAK_FAULT)/$(1)_run.log 2>&1
	grep -E -m 4 $(5) $(WEAK_FAULT)/$(1)_run/$(4).log
	grep -E '^weak points: $(4) reached, [1-9][0-9]* errors, FAIL$$' $(WEAK_FAULT)/$(1)_run/$(4).log
endef

weak-points-fault:
	$(call weak_fault,no_pass_flag,$(WEAK_NO_PASS_FLAG),"assign rejoin_passed = 1'b0;",late_head,'^BENCH FAIL .*(leaves without out_lost|flags in its trial)')
	$(call weak_fault,no_proof,$(WEAK_NO_PROOF),"failover_done_before & {PLANES{1'b0}};",stale_report,'^BENCH FAIL .*out_lost in a round sent after the failover time')
	@echo "weak points: the runs fail without the flag of a plane passed while rejoining and without the failover proof"

CI_TARGETS += weak-points weak-points-fault weak-points-lint

# ----------------------------------------------------------------------------
# Plane failure, rejoin and resync runs
# ----------------------------------------------------------------------------

FAILOVER_OUT       ?= build/checks-failover
FAILOVER_SCENARIOS := fault1 fault2 fault3 fault4 fault5 fault5b fault6 fault7 \
	open_round resume_gap resume_behind second_failure \
	reset_hidden_head reset_gap owed_late_drop proof_timer_edge forward_jump
FAILOVER_BENCH     := tb/resequencer_cell_pkg.sv tb/fabric_model.sv tb/traffic_manager_model.sv \
	tb/register_host.sv tests/failover_tb.sv

# The RTL as it stood before the mend of the loss-flag faults, and the runs
# of those faults, which must each fail there
FAILOVER_BEFORE_COMMIT ?= 386cc22
FAILOVER_CAUGHT        := fault5b fault6 open_round resume_gap resume_behind second_failure

CLEAN_DIRS += $(FAILOVER_OUT)

.PHONY: failover-runs failover-lint failover-before

# One run a scenario, chosen by a define
failover-%:
	$(call check_files,$(FAILOVER_OUT)/$*.f,+define+FAILOVER_SCENARIO_$* $(FAILOVER_BENCH))
	$(call SIM_RUN,$(FAILOVER_OUT)/$*.f,failover_tb,1,$(FAILOVER_OUT)/$*.log)
	@grep -E '^failover runs: $* reached, 0 errors, PASS$$' $(FAILOVER_OUT)/$*.log

# Every scenario runs, and the target fails at the end if any run failed
failover-runs:
	@failed=""; \
	for scenario in $(FAILOVER_SCENARIOS); do \
		$(MAKE) --no-print-directory failover-$$scenario > /dev/null 2>&1 || failed="$$failed $$scenario"; \
		grep -h -E '^failover runs: ' $(FAILOVER_OUT)/$$scenario.log || echo "failover runs: $$scenario ended without a summary"; \
	done; \
	if [ -n "$$failed" ]; then echo "failover runs: failed:$$failed"; exit 1; fi
	@echo "failover runs: every run passes"

failover-lint:
	$(call check_files,$(FAILOVER_OUT)/lint.f,$(FAILOVER_BENCH))
	verilator --lint-only --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD --top-module failover_tb -Itb -Irtl -f $(FAILOVER_OUT)/lint.f > $(FAILOVER_OUT)/lint.log 2>&1 \
		|| { tail -20 $(FAILOVER_OUT)/lint.log; exit 1; }
	@! grep -E '^%(Error|Warning)' $(FAILOVER_OUT)/lint.log
	@echo "failover runs: the bench lints clean in Verilator"

# Every scenario runs on the RTL before the mend. A run of FAILOVER_CAUGHT
# that passes there, or fails without reaching its situation, does not catch
# its fault and fails the target. The other runs are listed as they end. The
# check needs the repository's history, so it stays out of CI.
FAILOVER_BEFORE := $(FAILOVER_OUT)/before

failover-before:
	@rm -rf $(FAILOVER_BEFORE) && mkdir -p $(FAILOVER_BEFORE)
	git archive $(FAILOVER_BEFORE_COMMIT) rtl | tar -x -C $(FAILOVER_BEFORE)
	@missed=""; passed=""; failed=""; \
	for scenario in $(FAILOVER_SCENARIOS); do \
		if $(MAKE) --no-print-directory failover-$$scenario CHECKS_RTL=$(FAILOVER_BEFORE)/rtl \
			FAILOVER_OUT=$(FAILOVER_BEFORE)/run > /dev/null 2>&1; then result=pass; else result=fail; fi; \
		grep -h -E '^failover runs: ' $(FAILOVER_BEFORE)/run/$$scenario.log \
			|| echo "failover runs: $$scenario ended without a summary"; \
		grep -h -m 2 -E '^BENCH FAIL' $(FAILOVER_BEFORE)/run/$$scenario.log; \
		case " $(FAILOVER_CAUGHT) " in \
		*" $$scenario "*) grep -q -E "^failover runs: $$scenario reached, [1-9][0-9]* errors, FAIL$$" \
			$(FAILOVER_BEFORE)/run/$$scenario.log || missed="$$missed $$scenario";; \
		*) if [ $$result = pass ]; then passed="$$passed $$scenario"; else failed="$$failed $$scenario"; fi;; \
		esac; \
	done; \
	echo "failover runs: older runs passing on the RTL before the mend:$${passed:- none}"; \
	echo "failover runs: older runs failing on the RTL before the mend:$${failed:- none}"; \
	if [ -n "$$missed" ]; then echo "failover runs: not failing on the RTL before the mend:$$missed"; exit 1; fi
	@echo "failover runs: every run of FAILOVER_CAUGHT fails on the RTL before the mend"

# The runs of hidden heads after a reset, owed late reports, the failover
# proof at a timer's edge and forward round jumps, each of which must fail on
# the RTL before their mend. A run that passes there, or fails without
# reaching its situation, fails the target. It needs the history too, so it
# stays out of CI.
FAILOVER_RULES_COMMIT ?= 6ca7b98
FAILOVER_RULES_RUNS   := reset_hidden_head reset_gap owed_late_drop proof_timer_edge forward_jump
FAILOVER_RULES_BEFORE := $(FAILOVER_OUT)/rules_before

.PHONY: failover-rules-before

failover-rules-before:
	@rm -rf $(FAILOVER_RULES_BEFORE) && mkdir -p $(FAILOVER_RULES_BEFORE)
	git archive $(FAILOVER_RULES_COMMIT) rtl | tar -x -C $(FAILOVER_RULES_BEFORE)
	@missed=""; \
	for scenario in $(FAILOVER_RULES_RUNS); do \
		$(MAKE) --no-print-directory failover-$$scenario CHECKS_RTL=$(FAILOVER_RULES_BEFORE)/rtl \
			FAILOVER_OUT=$(FAILOVER_RULES_BEFORE)/run > /dev/null 2>&1; \
		grep -h -E '^failover runs: ' $(FAILOVER_RULES_BEFORE)/run/$$scenario.log \
			|| echo "failover runs: $$scenario ended without a summary"; \
		grep -h -m 2 -E '^BENCH FAIL' $(FAILOVER_RULES_BEFORE)/run/$$scenario.log; \
		grep -q -E "^failover runs: $$scenario reached, [1-9][0-9]* errors, FAIL$$" \
			$(FAILOVER_RULES_BEFORE)/run/$$scenario.log || missed="$$missed $$scenario"; \
	done; \
	if [ -n "$$missed" ]; then echo "failover runs: not failing on the RTL of $(FAILOVER_RULES_COMMIT):$$missed"; exit 1; fi
	@echo "failover runs: every run of FAILOVER_RULES_RUNS fails on the RTL of $(FAILOVER_RULES_COMMIT)"

CI_TARGETS += failover-runs failover-lint
