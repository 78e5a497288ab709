# Awka-AME timing triage

TRIAGE_BUILD ?= build/triage
TRIAGE_STAGE ?= route
TRIAGE_DB ?= $(AME_BUILD)/final.odb
TRIAGE_SPEF ?= $(AME_BUILD)/final.spef
TRIAGE_SETUP = $(TRIAGE_BUILD)/$(TRIAGE_STAGE)_triage_setup.rpt
TRIAGE_HOLD = $(TRIAGE_BUILD)/$(TRIAGE_STAGE)_triage_hold.rpt
TRIAGE_WORST = $(TRIAGE_BUILD)/$(TRIAGE_STAGE)_triage_worst.rpt
TRIAGE_REPORTS = $(TRIAGE_SETUP) $(TRIAGE_HOLD) $(TRIAGE_WORST)
TRIAGE = $(PYTHON) scripts/timing_triage.py
TRIAGE_BAD = $(TRIAGE_BUILD)/bad

.PHONY: triage triage-reports triage-fails

$(TRIAGE_BUILD) $(TRIAGE_BAD):
	mkdir -p $@

# Time the routed layout on its extracted wires, as the route stage does, and write the reports
# into the triage folder. The session reads the layout in place and writes nothing beside it.
$(TRIAGE_REPORTS) &: $(TRIAGE_DB) $(TRIAGE_SPEF) flow/triage_report.tcl $(LOAD_FILES) | $(TRIAGE_BUILD)
	@printf '%s\n' 'set ::clock_tree_built 1' 'source flow/load.tcl' 'set_propagated_clock [all_clocks]' \
	    'read_spef $(TRIAGE_SPEF)' 'source flow/triage_report.tcl' 'write_triage_reports $(TRIAGE_STAGE)' \
	    > $(TRIAGE_BUILD)/triage_reports.tcl
	@echo "triage: timing $(TRIAGE_DB) with $(TRIAGE_SPEF) on $(NUM_CORES) threads"
	RESULTS_DIR=$(TRIAGE_BUILD) LOAD_DB=$(TRIAGE_DB) $(PNR_RUN) $(TRIAGE_BUILD)/triage_reports.tcl \
	    > $(TRIAGE_BUILD)/triage_reports.log 2>&1 || (tail -20 $(TRIAGE_BUILD)/triage_reports.log; false)

triage-reports: $(TRIAGE_REPORTS)

# Group the endpoints by unit and class, and print the worst setup paths
triage: $(TRIAGE_REPORTS)
	$(TRIAGE) $(TRIAGE_REPORTS) --rst $(TRIAGE_BUILD)/$(TRIAGE_STAGE)_triage.rst

# Run the script with the given reports, and fail unless it stops with the given message
define triage_fault
@echo "triage-fails: $(1)"
@! $(TRIAGE) $(2) > $(TRIAGE_BAD)/$(3).log 2>&1
@grep "timing_triage: FAIL" $(TRIAGE_BAD)/$(3).log
@grep -q "$(4)" $(TRIAGE_BAD)/$(3).log || { echo "triage-fails: FAIL, the $(3) fault gave no '$(4)'"; exit 1; }
endef

# Feed the script a missing report, an empty one, a truncated copy and two altered copies
triage-fails: $(TRIAGE_REPORTS) | $(TRIAGE_BAD)
	@rm -f $(TRIAGE_BAD)/*
	@$(PYTHON) tests/cases/break_triage.py $(TRIAGE_SETUP) $(TRIAGE_HOLD) $(TRIAGE_BAD)
	@touch $(TRIAGE_BAD)/empty.rpt
	$(call triage_fault,setup report missing,$(TRIAGE_BAD)/none.rpt $(TRIAGE_HOLD) $(TRIAGE_WORST),missing,cannot read)
	$(call triage_fault,hold report empty,$(TRIAGE_SETUP) $(TRIAGE_BAD)/empty.rpt $(TRIAGE_WORST),empty,is empty)
	$(call triage_fault,setup report cut inside a path,$(TRIAGE_BAD)/truncated.rpt $(TRIAGE_HOLD) $(TRIAGE_WORST),truncated,ends before its slack line)
	$(call triage_fault,hold row with its columns run together,$(TRIAGE_SETUP) $(TRIAGE_BAD)/merged.rpt $(TRIAGE_WORST),merged,cannot parse)
	$(call triage_fault,setup slack changed,$(TRIAGE_BAD)/slack.rpt $(TRIAGE_HOLD) $(TRIAGE_WORST),slack,does not follow from required)
	@echo "triage-fails: PASS, the script stopped on all five bad inputs"
