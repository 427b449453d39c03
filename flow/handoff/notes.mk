# ============================================================================
# notes.mk  Generated figures of the integration notes
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The routed top is read where it lies and never rebuilt from here, so its
# files are no prerequisites. Each script fails when one is missing.
NOTES_DEF         ?= build/resequencer/final/6_final.def
NOTES_ODB         ?= build/resequencer/final/6_final.odb
NOTES_SPEF        ?= build/resequencer/final/6_final.spef
NOTES_SDC         ?= constraints/resequencer_func.sdc
NOTES_SLICE_VIEWS ?= build/plane_slice/abstract
NOTES_TABLE       ?= doc/notch_pins.rst
NOTES_OUT         ?= build/handoff-notes
NOTES_THREADS     ?= 4

NOTES_FAULTS = $(NOTES_OUT)/faults
NOTES_COMMA := ,
NOTES_COMMIT = $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty)

CLEAN_DIRS += $(NOTES_OUT)

.PHONY: notch-pins notch-pins-fault notes-clocks notes-clocks-fault

# ----------------------------------------------------------------------------
# Notch-edge pin order
# ----------------------------------------------------------------------------

notch-pins:
	python3 flow/handoff/pin_table.py --def $(NOTES_DEF) --out $(NOTES_TABLE)

# ----------------------------------------------------------------------------
# Clock insertion and port delays, one session a corner
# ----------------------------------------------------------------------------

# $(call notes_clocks,corner)
notes_clocks = NOTES_CORNER=$(1) NOTES_ODB=$(NOTES_ODB) NOTES_SPEF=$(NOTES_SPEF) NOTES_SDC=$(NOTES_SDC) \
	NOTES_SLICE_LIB=$(NOTES_SLICE_VIEWS)/plane_slice_$(1).lib NOTES_REPORT=$(NOTES_OUT)/clocks_$(1).rpt \
	NOTES_COMMIT="$(NOTES_COMMIT)" $(call PNR_RUN,flow/handoff/clock_report.tcl,$(NOTES_OUT)/clocks_$(1).log)

notes-clocks: PNR_THREADS = $(NOTES_THREADS)
notes-clocks:
	@mkdir -p $(NOTES_OUT)
	@rm -f $(NOTES_OUT)/clocks_ss.rpt $(NOTES_OUT)/clocks_ff.rpt
	$(call notes_clocks,ss)
	$(call notes_clocks,ff)
	@for corner in ss ff; do echo; cat $(NOTES_OUT)/clocks_$$corner.rpt || exit 1; done

# ----------------------------------------------------------------------------
# Failure demonstrations
# ----------------------------------------------------------------------------

# Each bad input must fail with the script's own message, and an excerpt of
# the real DEF, its header, pins and supply wiring, must pass. Every table
# is written into the faults folder, so the committed one is left as it is.
notes_expect = bash flow/checks/expect.sh $(1) $(2) '$(3)' $(NOTES_FAULTS)/$(2).log $(4) \
	|| echo $(2) >> $(NOTES_FAULTS)/missed
notes_table = python3 flow/handoff/pin_table.py --def $(NOTES_FAULTS)/$(1).def --out $(NOTES_FAULTS)/$(1).rst

notch-pins-fault:
	@rm -rf $(NOTES_FAULTS)/pins $(NOTES_FAULTS)/missed
	@mkdir -p $(NOTES_FAULTS)/pins
	@test -f $(NOTES_DEF) || { echo "notch pins fault: no $(NOTES_DEF) to make the bad inputs from"; exit 1; }

	@awk '/^(COMPONENTS|NETS) /{skip = 1} !skip {print} /^END (COMPONENTS|NETS)$$/{skip = 0} \
		/^END SPECIALNETS/{print "END DESIGN"; exit}' $(NOTES_DEF) > $(NOTES_FAULTS)/pins/excerpt.def
	@awk '/^DIEAREA/{x0 = y0 = 1e18; x1 = y1 = -1e18; \
		for (i = 1; i <= NF; i++) if ($$i == "(") { x = $$(i + 1); y = $$(i + 2); \
			if (x < x0) x0 = x; if (x > x1) x1 = x; if (y < y0) y0 = y; if (y > y1) y1 = y } \
		print "DIEAREA ( " x0 " " y0 " ) ( " x1 " " y1 " ) ;"; next} {print}' \
		$(NOTES_FAULTS)/pins/excerpt.def > $(NOTES_FAULTS)/pins/rectangle.def
	@awk '$$1 == "-" {pin = $$2} pin == "out_valid" && /FIXED|PLACED/ {sub(/\( [0-9-]+ [0-9-]+ \)/, "( " $$4 " )")} {print}' \
		$(NOTES_FAULTS)/pins/excerpt.def > $(NOTES_FAULTS)/pins/unplaced.def
	@awk '$$1 == "-" {pin = $$2} pin == "out_valid" && /FIXED|PLACED/ {$$4 = $$4 + 1000} {print}' \
		$(NOTES_FAULTS)/pins/excerpt.def > $(NOTES_FAULTS)/pins/in_notch.def
	@awk '/^END PINS/{exit} {print}' $(NOTES_FAULTS)/pins/excerpt.def > $(NOTES_FAULTS)/pins/truncated.def

	@$(call notes_expect,passes,pins-excerpt,notch pins: inner corner at .* written to, \
		$(call notes_table,pins/excerpt))
	@$(call notes_expect,fails,pins-missing-def,cannot read $(NOTES_FAULTS)/pins/missing.def, \
		$(call notes_table,pins/missing))
	@$(call notes_expect,fails,pins-rectangle,DIEAREA is a rectangle$(NOTES_COMMA) not an L with one concave corner, \
		$(call notes_table,pins/rectangle))
	@$(call notes_expect,fails,pins-unplaced,pin out_valid: expected a number, \
		$(call notes_table,pins/unplaced))
	@$(call notes_expect,fails,pins-in-notch,pin out_valid lies in the notch, \
		$(call notes_table,pins/in_notch))
	@$(call notes_expect,fails,pins-truncated,the PINS section has no END PINS, \
		$(call notes_table,pins/truncated))

	@if [ -s $(NOTES_FAULTS)/missed ]; then echo "failure demonstrations that went otherwise:" \
		$$(cat $(NOTES_FAULTS)/missed); exit 1; fi
	@echo "notch pins: every bad input failed as expected"

# A session without its database must fail before it reads anything.
notes-clocks-fault: PNR_THREADS = $(NOTES_THREADS)
notes-clocks-fault:
	@rm -f $(NOTES_FAULTS)/missed
	@mkdir -p $(NOTES_FAULTS)/clocks
	@$(call notes_expect,fails,clocks-missing-odb,clock report: no file $(NOTES_FAULTS)/clocks/missing.odb, \
		env NOTES_CORNER=ss NOTES_ODB=$(NOTES_FAULTS)/clocks/missing.odb NOTES_SPEF=$(NOTES_SPEF) \
		NOTES_SDC=$(NOTES_SDC) NOTES_SLICE_LIB=$(NOTES_SLICE_VIEWS)/plane_slice_ss.lib \
		NOTES_REPORT=$(NOTES_FAULTS)/clocks/clocks_ss.rpt NOTES_COMMIT=none \
		$(call PNR_TRY,flow/handoff/clock_report.tcl))
	@if [ -s $(NOTES_FAULTS)/missed ] || [ -e $(NOTES_FAULTS)/clocks/clocks_ss.rpt ]; then \
		echo "clock report: the session without its database went otherwise"; exit 1; fi
	@echo "clock report: the session without its database failed as expected"
