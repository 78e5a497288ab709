# Awka-AME 1.2 GHz grade (release 2.0)

GRADE_BUILD = build/ame_1200
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_PATCHES = $(sort $(wildcard grade/rtl/*.patch))
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_SETTINGS=grade/settings.mk

.PHONY: grade-src grade-synth grade-floorplan grade-place grade-cts grade-groute grade-route grade-gds grade-ir

grade-src: $(GRADE_SRC)/applied

# The grade's copy is made again only when the 1.1 copy, with its regenerated cases, or a patch of
# the grade changes in content
$(GRADE_BUILD)/src.inputs: FORCE $(ECO_SRC)/cases.done $(GRADE_PATCHES)
	@mkdir -p $(GRADE_BUILD)
	@(cd $(ECO_SRC) && find rtl tb model tests design.json -type f | sort | xargs sha256sum; cd $(CURDIR); \
	    sha256sum $(GRADE_PATCHES) /dev/null) > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; echo "grade: sources changed"; fi

# Copy the 1.1 copy, then apply the patches of the grade in order
$(GRADE_SRC)/applied: $(GRADE_BUILD)/src.inputs
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json $(GRADE_SRC)/
	rm -f $(GRADE_SRC)/applied $(GRADE_SRC)/cases.done
	@for patch in $(GRADE_PATCHES); do \
	    echo "grade: applying $$patch"; \
	    patch -p1 -s -N -d $(GRADE_SRC) < $$patch || { echo "grade: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@if find $(GRADE_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "grade: FAIL, rejected hunks"; exit 1; fi
	touch $@

# Hold repair at FF alone on the routed layout, in each mode under the sign-off constraints, ahead of
# the post-route stage of 1.0. HOLD_STAGE_MARGIN, where a release sets it, replaces the hold margin
# in these stages alone. With one corner loaded, a port's budget counts from the reference
# register that sign-off takes at that corner; with both loaded it counts from one that suits both.
ifneq ($(GRADE_HOLD_STAGES),)
hold_shift_sdc = $(SHIFT_SDC_FILE)
hold_func_sdc = $(CONSTRAINTS_DIR)/ame_func.sdc
hold_shift_input = $(if $(ECO_RECOVER_AREA),$(AME_BUILD)/area,$(AME_BUILD)/route)
hold_func_input = $(AME_BUILD)/hold_shift

$(foreach stage,$(GRADE_HOLD_STAGES),$(eval $(call stage_inputs,hold_$(stage),\
    $(hold_$(stage)_input).def flow/eco.tcl $(eco_extract_files) $(hold_$(stage)_sdc) $(REPORT_FILES) $(LOAD_FILES),\
    $(LOAD_SETTINGS) $(REPAIR_SETTINGS) FILL_CELLS TAP_CELL_NAME $(if $(HOLD_SDC_AFTER_PARASITICS),HOLD_SDC_AFTER_PARASITICS) \
    $(if $(HOLD_STAGE_MARGIN),HOLD_STAGE_MARGIN) $(if $(ECO_SIGNOFF_PARASITICS),ECO_SIGNOFF_PARASITICS))))

$(AME_BUILD)/hold_%.def: $(AME_BUILD)/hold_%.inputs
	mkdir -p $(AME_BUILD)/hold_$*
	$(call eco_extract,$(hold_$*_input).def,$(AME_BUILD)/hold_$*/parasitics.spef)
	LOAD_DB=$(hold_$*_input).odb $(call eco_parasitics,$(AME_BUILD)/hold_$*/parasitics.spef) LOAD_CORNERS=fast SDC_FILE=$(hold_$*_sdc) ECO_OUTPUT=$(AME_BUILD)/hold_$* \
	    LOAD_SDC_AFTER_PARASITICS=$(HOLD_SDC_AFTER_PARASITICS) $(if $(HOLD_STAGE_MARGIN),HOLD_SLACK_MARGIN=$(HOLD_STAGE_MARGIN)) \
	    RESULTS_DIR=$(AME_BUILD)/hold_$* $(PNR_RUN) flow/eco.tcl > $(AME_BUILD)/hold_$*.log 2>&1 \
	    || (tail -20 $(AME_BUILD)/hold_$*.log; false)
	@grep -E "^eco(_before)?: |DRT-9903" $(AME_BUILD)/hold_$*.log | grep -v -E "^eco: (reg_)?clk " | sed 's/^eco/hold_$*/'

$(AME_BUILD)/hold_%.odb: $(AME_BUILD)/hold_%.def ;

# Keep each stage's database, which later stages and runs start from
.PRECIOUS: $(AME_BUILD)/hold_%.def $(AME_BUILD)/hold_%.odb
endif

# Layout stages of the grade, through the flow of release 1.0 with the grade's settings
grade-synth grade-floorplan grade-place grade-cts grade-groute grade-route grade-gds grade-ir: grade-src
	$(GRADE_MAKE) $(subst grade-,,$@)

.PHONY: grade-handoff grade-handoff-views grade-checks grade-equiv grade-triage grade-pictures grade-readme-picture \
        grade-unit-picture grade-ir-memories grade-ir-memories-fails grade-all grade-ci grade-signoff-early check-floorplan-final check-pins check-pins-fails

# Drop at each memory's supply pins at its power scaled to 1.2 GHz, on the first placed layout
grade-ir-memories: grade-ir
	$(PYTHON) grade/ir_memories.py $(GRADE_BUILD)/ir.rpt $(GRADE_BUILD)

# Fail under a limit of 0.2%, which every memory's drop exceeds
grade-ir-memories-fails: grade-ir
	! $(PYTHON) grade/ir_memories.py $(GRADE_BUILD)/ir.rpt $(GRADE_BUILD) --limit 0.2 > $(GRADE_BUILD)/ir_memories_bad.log 2>&1
	@grep -q "ir_memories: FAIL, 9 of 9 memories" $(GRADE_BUILD)/ir_memories_bad.log \
	    || { echo "grade-ir-memories-fails: FAIL, the drops over 0.2% were missed"; exit 1; }
	@echo "grade-ir-memories-fails: PASS, the check failed under a 0.2% limit"

# Hand-off views, triage, pictures and equivalence of the grade, by the rules of 1.0
grade-handoff grade-handoff-views grade-equiv grade-triage grade-pictures grade-readme-picture grade-unit-picture: grade-src
	$(GRADE_MAKE) $(subst grade-,,$@) TRIAGE_BUILD=$(GRADE_BUILD)/triage

# Floorplan and scan rules on the routed layout, with the grade's limit of utilisation
check-floorplan-final: $(AME_BUILD)/final.def
	$(PYTHON) scripts/check_floorplan.py $(AME_BUILD)/final.def

# Every signal pin of the grade's placed and routed layouts has the layer and shape of the released
# abstract
RELEASED_LEF = views/ame_top.lef
check-pins: $(AME_BUILD)/placed.def
	$(PYTHON) grade/compare_pins.py $(AME_BUILD)/placed.def $(RELEASED_LEF)
	@if [ -f $(AME_BUILD)/final.def ]; then $(PYTHON) grade/compare_pins.py $(AME_BUILD)/final.def $(RELEASED_LEF); fi

# Move scan_in[0] by one track in a copy of the abstract, and fail unless the check names it
check-pins-fails: $(AME_BUILD)/placed.def
	sed 's/RECT  43.392 0 43.416 0.084 ;/RECT  43.440 0 43.464 0.084 ;/' $(RELEASED_LEF) > $(AME_BUILD)/moved_pin.lef
	! cmp -s $(RELEASED_LEF) $(AME_BUILD)/moved_pin.lef
	! $(PYTHON) grade/compare_pins.py $(AME_BUILD)/placed.def $(AME_BUILD)/moved_pin.lef > $(AME_BUILD)/moved_pin.log
	@grep -q "FAIL, scan_in\[0\] is" $(AME_BUILD)/moved_pin.log \
	    || { echo "check-pins-fails: FAIL, the moved pin was not reported"; exit 1; }
	@echo "check-pins-fails: PASS, the check named the moved pin"

# The project's own checks on the grade's placed and routed layouts, as on 1.0
GRADE_CHECKS = check-pins check-pins-fails check-floorplan check-floorplan-fails check-floorplan-final check-scan \
               check-scan-fails check-reset-x check-reset-x-fails check-insertion check-insertion-fails check-vt check-vt-fails
grade-checks: grade-src
	$(GRADE_MAKE) $(GRADE_CHECKS) CHECK_BUILD=$(GRADE_BUILD)/checks SCAN_FAULT_NAMES=grade/scan_gate_names.py

# Everything of the grade that sign-off reads
grade-all:
	$(MAKE) --no-print-directory grade-src
	$(MAKE) --no-print-directory grade-gds grade-ir-memories grade-ir-memories-fails grade-pictures grade-unit-picture
	$(MAKE) --no-print-directory grade-handoff grade-checks grade-equiv

# The early sign-off of the grade's placed layout
grade-signoff-early: grade-src
	$(GRADE_MAKE) place
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/grade_early.status
	@{ signoff run signoff/ame_1200.toml --early $(GRADE_BUILD)/placed.def --out $(SIGNOFF_OUT)/grade_early -j $(CI_JOBS); \
	    echo $$? > $(SIGNOFF_OUT)/grade_early.status; } 2>&1 | tee $(SIGNOFF_OUT)/grade_early.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/grade_early)

# CI: the grade's lock, design and bench
.PHONY: grade-ci-bench
grade-ci-bench: grade-src
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/grade_ci.status
	@{ signoff run signoff/ame_1200.toml --only lock,design,bench --out $(SIGNOFF_OUT)/grade_ci -j $(CI_JOBS); \
	    echo $$? > $(SIGNOFF_OUT)/grade_ci.status; } 2>&1 | tee $(SIGNOFF_OUT)/grade_ci.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/grade_ci)

# The same, then the grade's flow through global placement with the placed-design check,
# equivalence of that netlist with the grade's RTL, and its early sign-off
grade-ci: grade-ci-bench
	$(GRADE_MAKE) place check-placed check-floorplan check-pins check-pins-fails
	$(GRADE_MAKE) equiv
	$(MAKE) --no-print-directory grade-signoff-early

# Slack by class of path on the routed grade, at SS and FF in both modes
GRADE_TIMING_RUNS = ss_func ss_shift ff_func ff_shift
.PHONY: grade-timing
grade-timing: $(GRADE_BUILD)/timing.txt

$(GRADE_BUILD)/timing.txt: $(GRADE_BUILD)/handoff/ame_top.spef grade/timing.tcl flow/handoff_load.tcl
	@rm -f $(GRADE_BUILD)/timing_*.txt
	@for run in $(GRADE_TIMING_RUNS); do \
	    view=$${run%_*}; mode=$${run#*_}; \
	    corner=$$( [ $$view = ss ] && echo slow || echo fast ); \
	    HANDOFF_CORNER=$$corner HANDOFF_VIEW="2.0 $$(echo $$view | tr a-z A-Z)" HANDOFF_MODE=$$mode \
	    HANDOFF_SDC=constraints/ame_1200/ame_$$mode.sdc HANDOFF_NETLIST=$(GRADE_BUILD)/final.v \
	    HANDOFF_SPEF=$(GRADE_BUILD)/handoff/ame_top.spef GRADE_TIMING_REPORT=$(GRADE_BUILD)/timing_$$run.txt \
	        $(PNR_RUN) grade/timing.tcl > $(GRADE_BUILD)/timing_$$run.log 2>&1 & \
	done; wait
	@for run in $(GRADE_TIMING_RUNS); do \
	    grep -q " end$$" $(GRADE_BUILD)/timing_$$run.txt 2>/dev/null \
	        || { echo "grade-timing: FAIL, no whole report for $$run"; tail -5 $(GRADE_BUILD)/timing_$$run.log; exit 1; }; \
	done
	@cat $(GRADE_BUILD)/timing_*.txt > $@
	@cat $@

# The placement by unit of the grade, copied into runs/ for its record
.PHONY: grade-record-pictures
grade-record-pictures: grade-unit-picture
	cp $(GRADE_BUILD)/placed_units.png runs/placement_units_2_0.png
