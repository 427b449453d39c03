# ============================================================================
# coverage.mk  Line and branch coverage of the RTL over the bench runs
# ============================================================================

# The team's simulator writes its coverage file without points, so the bench
# is built a second time with Verilator's line coverage, which also counts
# both arms of every if, ?: and case item.
SHELL := /bin/bash

COVERAGE_OUT     ?= build/coverage
COVERAGE_MINIMUM ?= 90
COVERAGE_JOBS    ?= 4
COVERAGE_SEED    ?= 1

# One run a line, from the bench's plusargs unless COVERAGE_RUNS names some
COVERAGE_RUNS ?=

COVERAGE_DESIGN := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
COVERAGE_BENCH  := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)
COVERAGE_MODELS := macros/fakeram_256x128.v macros/fakeram7_256x32.v macros/fakeregfile_64x64.v \
	sim/ICGx1_ASAP7_75t_R.v

CLEAN_DIRS += $(COVERAGE_OUT)

.PHONY: coverage

# ----------------------------------------------------------------------------
# Bench with coverage points
# ----------------------------------------------------------------------------

$(COVERAGE_OUT)/obj/bench: design.json tests/coverage.mk $(COVERAGE_MODELS) $(COVERAGE_DESIGN) $(COVERAGE_BENCH)
	@mkdir -p $(COVERAGE_OUT)
	verilator --binary --timing --timescale 1ns/1ps --coverage-line \
		-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--top-module resequencer_tb -Itb -Irtl --Mdir $(COVERAGE_OUT)/obj -o bench \
		-j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		$(COVERAGE_MODELS) $(COVERAGE_DESIGN) $(COVERAGE_BENCH) \
		> $(COVERAGE_OUT)/build.log 2>&1 \
		|| { tail -20 $(COVERAGE_OUT)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs, merge and summary
# ----------------------------------------------------------------------------

# Each run must end with BENCH PASS, so a failing run never counts
coverage: $(COVERAGE_OUT)/obj/bench
	@rm -rf $(COVERAGE_OUT)/runs $(COVERAGE_OUT)/merged.dat $(COVERAGE_OUT)/summary.txt
	@mkdir -p $(COVERAGE_OUT)/runs
	@if [ -n "$(COVERAGE_RUNS)" ]; then \
		printf '%s\n' $(COVERAGE_RUNS); \
	else \
		python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json; \
	fi | nl -nrz -w2 -s' ' > $(COVERAGE_OUT)/runs/list.txt
	@xargs -P $(COVERAGE_JOBS) -L 1 bash -c ' \
		log=$(COVERAGE_OUT)/runs/$$0.log; \
		$(COVERAGE_OUT)/obj/bench +verilator+seed+$(COVERAGE_SEED) "$${@}" +period_ns=1 \
			+verilator+coverage+file+$(COVERAGE_OUT)/runs/$$0.dat > $$log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then \
			echo "coverage: run $$0 ($$*) failed, see $$log"; exit 255; \
		fi; \
		echo "run $$0 ($$*): $$(grep -m1 "^FIGURE cycles" $$log)"' \
		< $(COVERAGE_OUT)/runs/list.txt
	verilator_coverage --write $(COVERAGE_OUT)/merged.dat $(COVERAGE_OUT)/runs/*.dat
	@verilator_coverage --annotate $(COVERAGE_OUT)/annotated --annotate-min 1 $(COVERAGE_OUT)/merged.dat > /dev/null
	python3 tests/coverage_summary.py $(COVERAGE_OUT)/merged.dat \
		--exclusions tests/coverage_exclusions.txt --files $(COVERAGE_DESIGN) \
		--minimum $(COVERAGE_MINIMUM) --summary $(COVERAGE_OUT)/summary.txt \
		--uncovered $(COVERAGE_OUT)/uncovered.txt
