# Awka-AME releases 2.1 and 2.2: the gated 1.2 GHz grade

# Release 2.2 is the level that sign-off reads. Release 2.1 rebuilds from its own settings into
# a folder of its own, and make signoff compares that rebuild with its recorded digests.
LP_BUILD = build/ame_1200_lp
LP_SRC = $(LP_BUILD)/src
LP21_BUILD = build/ame_1200_lp_2_1
LP21_SRC = $(LP21_BUILD)/src
LP_PATCHES = $(sort $(wildcard lp/rtl/*.patch))
LP_MAKE = $(MAKE) --no-print-directory FLOW_SETTINGS=lp/settings_2_2.mk
LP21_MAKE = $(MAKE) --no-print-directory FLOW_SETTINGS=lp/settings.mk

.PHONY: lp-src lp21-src

lp-src: $(LP_SRC)/applied
lp21-src: $(LP21_SRC)/applied

# Copy the 1.1 copy, then apply the patches of 2.1 in order. The copy is made again only when
# the 1.1 copy, with its regenerated cases, or a patch changes in content.
define lp_source
$(1)/src.inputs: FORCE $(ECO_SRC)/cases.done $(LP_PATCHES)
	@mkdir -p $(1)
	@(cd $(ECO_SRC) && find rtl tb model tests design.json -type f | sort | xargs sha256sum; cd $(CURDIR); \
	    sha256sum $(LP_PATCHES) /dev/null) > $$@.new.$$$$PPID
	@if cmp -s $$@.new.$$$$PPID $$@; then rm $$@.new.$$$$PPID; else mv $$@.new.$$$$PPID $$@; echo "lp: sources of $(1) changed"; fi

$(1)/src/applied: $(1)/src.inputs
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json $(1)/src/
	rm -f $(1)/src/applied $(1)/src/cases.done
	@for patch in $(LP_PATCHES); do \
	    echo "lp: applying $$$$patch to $(1)"; \
	    patch -p1 -s -N -d $(1)/src < $$$$patch || { echo "lp: FAIL, $$$$patch does not apply"; exit 1; }; \
	done
	@if find $(1)/src -name '*.rej' -o -name '*.orig' | grep -q .; then echo "lp: FAIL, rejected hunks"; exit 1; fi
	touch $$@
endef
$(eval $(call lp_source,$(LP_BUILD)))
$(eval $(call lp_source,$(LP21_BUILD)))

# Rebuild of release 2.1 with its own settings: the layout, its chain record and its views, for
# the digest comparison
.PHONY: lp21-all
lp21-all: lp21-src
	$(LP21_MAKE) gds handoff $(LP21_BUILD)/chains.txt

# Layout stages of 2.2, through the flow of release 1.0 with the settings of 2.2
.PHONY: lp-synth lp-floorplan lp-place lp-cts lp-groute lp-route lp-gds lp-ir
lp-synth lp-floorplan lp-place lp-cts lp-groute lp-route lp-gds lp-ir: lp-src
	$(LP_MAKE) $(subst lp-,,$@)

.PHONY: lp-handoff lp-handoff-views lp-checks lp-equiv lp-triage lp-pictures lp-readme-picture lp-unit-picture \
        lp-ir-memories lp-all lp-ci lp-signoff-early lp-arrival lp-arrival-fails lp-timing

# Drop at each memory's supply pins at its power scaled to 1.2 GHz, on the first placed layout
lp-ir-memories: lp-ir
	$(PYTHON) grade/ir_memories.py $(LP_BUILD)/ir.rpt $(LP_BUILD)

# Hand-off views, triage, pictures and equivalence of 2.2, by the rules of 1.0
lp-handoff lp-handoff-views lp-equiv lp-triage lp-pictures lp-readme-picture lp-unit-picture: lp-src
	$(LP_MAKE) $(subst lp-,,$@) TRIAGE_BUILD=$(LP_BUILD)/triage

# The project's own checks on the placed and routed layouts of 2.2, as on 2.0
lp-checks: lp-src
	$(LP_MAKE) $(GRADE_CHECKS) CHECK_BUILD=$(LP_BUILD)/checks SCAN_FAULT_NAMES=grade/scan_gate_names.py

# The mean clock arrival at the port registers within 5 ps of 1.x at SS and at FF
ARRIVAL_CORNERS = $(foreach view,ss ff,--corner $(view) $(LP_BUILD)/handoff/arrival_$(view).txt $(AME_BUILD)/handoff/arrival_$(view).txt)
lp-arrival:
	$(PYTHON) scripts/check_arrival.py $(ARRIVAL_CORNERS)

# Hold 2.0's arrivals to the same rule, which they miss by 31 and 20 ps, and fail unless the check does
lp-arrival-fails:
	! $(PYTHON) scripts/check_arrival.py $(subst $(LP_BUILD),$(GRADE_BUILD),$(ARRIVAL_CORNERS)) > $(LP_BUILD)/arrival_bad.log 2>&1
	@grep -q "arrival: FAIL, 2 of 2 corners" $(LP_BUILD)/arrival_bad.log \
	    || { echo "lp-arrival-fails: FAIL, the late arrivals of 2.0 were not reported"; exit 1; }
	@echo "lp-arrival-fails: PASS, the check failed on the arrivals of 2.0"

# Power of 2.2 on the workload, and each macro clock pin's activity in it held to the access share
# that the gate testbench counts on the same workload
.PHONY: lp-power
lp-power: lp-src
	$(MAKE) --no-print-directory gate-bench
	$(MAKE) --no-print-directory power POWER_LEVEL=ame_1200_lp
	$(MAKE) --no-print-directory macro-activity POWER_LEVEL=ame_1200_lp POWER_GATE_LOG=build/gate_bench/test=workload.log

# Everything of 2.2 that sign-off reads, with the checks of its own and their failure demonstrations
lp-all:
	$(MAKE) --no-print-directory lp-src
	$(MAKE) --no-print-directory lp-gds lp-ir-memories lp-pictures lp-unit-picture
	$(MAKE) --no-print-directory lp-handoff lp-handoff-model-fails lp-checks lp-equiv lp-arrival-fails
	$(MAKE) --no-print-directory lp-power power macro-activity-fails gate-bench-fails

# The views of both modes against the flat timing at 5 ps both ways, and the views of 2.1 failing
# against the flat timing of 2.2
.PHONY: lp-model-check lp-handoff-model-fails
lp-model-check: lp-src
	$(LP_MAKE) $(LP_BUILD)/handoff/model_check.txt $(LP_BUILD)/handoff/model_check_shift.txt

lp-handoff-model-fails: lp-src
	$(LP_MAKE) handoff-model-fails

# The early sign-off of the placed layout of 2.2
lp-signoff-early: lp-src
	$(LP_MAKE) place
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/lp_early.status
	@{ signoff run signoff/ame_1200_lp.toml --early $(LP_BUILD)/placed.def --out $(SIGNOFF_OUT)/lp_early -j $(CI_JOBS); \
	    echo $$? > $(SIGNOFF_OUT)/lp_early.status; } 2>&1 | tee $(SIGNOFF_OUT)/lp_early.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/lp_early)

# CI: the lock, design and bench of 2.2
.PHONY: lp-ci-bench
lp-ci-bench: lp-src
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/lp_ci.status
	@{ signoff run signoff/ame_1200_lp.toml --only lock,design,bench --out $(SIGNOFF_OUT)/lp_ci -j $(CI_JOBS); \
	    echo $$? > $(SIGNOFF_OUT)/lp_ci.status; } 2>&1 | tee $(SIGNOFF_OUT)/lp_ci.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/lp_ci)

# The same, then the flow of 2.2 through global placement with the placed-design check,
# equivalence of that netlist with the RTL of 2.2, and its early sign-off. CI ran it until 3.0
# took its place.
lp-ci: lp-ci-bench
	$(LP_MAKE) place check-placed check-floorplan check-pins check-pins-fails
	$(LP_MAKE) equiv
	$(MAKE) --no-print-directory lp-signoff-early

# Slack by class of path on the routed layout of 2.2, at SS and FF in both modes, as for 2.0
lp-timing: $(LP_BUILD)/timing.txt

# Slack by class of path of the routed layout in $(1), labelled $(2), at SS and FF in both modes,
# one timing session for each
define class_timing
$(1)/timing.txt: $(1)/handoff/ame_top.spef grade/timing.tcl flow/handoff_load.tcl
	@rm -f $(1)/timing_*.txt
	@for run in $$(GRADE_TIMING_RUNS); do \
	    view=$$$${run%_*}; mode=$$$${run#*_}; \
	    corner=$$$$( [ $$$$view = ss ] && echo slow || echo fast ); \
	    HANDOFF_CORNER=$$$$corner HANDOFF_VIEW="$(2) $$$$(echo $$$$view | tr a-z A-Z)" HANDOFF_MODE=$$$$mode \
	    HANDOFF_SDC=constraints/ame_1200/ame_$$$$mode.sdc HANDOFF_NETLIST=$(1)/final.v \
	    HANDOFF_SPEF=$(1)/handoff/ame_top.spef GRADE_TIMING_REPORT=$(1)/timing_$$$$run.txt \
	        $$(PNR_RUN) grade/timing.tcl > $(1)/timing_$$$$run.log 2>&1 & \
	done; wait
	@for run in $$(GRADE_TIMING_RUNS); do \
	    grep -q " end$$$$" $(1)/timing_$$$$run.txt 2>/dev/null \
	        || { echo "timing: FAIL, no whole report for $$$$run"; tail -5 $(1)/timing_$$$$run.log; exit 1; }; \
	done
	@cat $(1)/timing_*.txt > $$@
	@cat $$@
endef
$(eval $(call class_timing,$(LP_BUILD),2.2))

# Clock paths of 2.1 and 2.2 split into wire and cells at SS and FF, one register of each group:
# the north-east corner's leaf and gates, and three branches elsewhere
CLOCK_SPLIT_GROUPS = u_ref_loader.b_first*/CLK u_ref_loader.u_quarter_decimator.*/CLK u_ref_loader.u_half_decimator.*/CLK \
    u_ref_loader.low_half*/CLK u_datapath.u_window_fetch.quarter_data*/CLK u_datapath.u_sbv_gen.prep_mx*/CLK \
    u_cu_loader.full_store*/CLK u_datapath.u_interp_v.v1_sum*/CLK

.PHONY: lp-clock-split
lp-clock-split: lp21-src
	$(LP21_MAKE) $(LP21_BUILD)/handoff/ame_top.spef
	@for build in $(LP21_BUILD) $(LP_BUILD); do \
	    for view in ss ff; do \
	        corner=$$( [ $$view = ss ] && echo slow || echo fast ); \
	        HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$(echo $$view | tr a-z A-Z) HANDOFF_SDC=constraints/ame_1200/ame_func.sdc \
	        HANDOFF_NETLIST=$$build/final.v HANDOFF_SPEF=$$build/handoff/ame_top.spef \
	        CLOCK_SPLIT_GROUPS='$(CLOCK_SPLIT_GROUPS)' CLOCK_SPLIT_REPORT=$$build/clock_split_$$view.txt \
	            $(PNR_RUN) flow/clock_split.tcl > $$build/clock_split_$$view.log 2>&1 & \
	    done; \
	done; wait
	@for build in $(LP21_BUILD) $(LP_BUILD); do \
	    for view in ss ff; do \
	        grep -q "^clock_split: wrote" $$build/clock_split_$$view.log \
	            || { echo "lp-clock-split: FAIL, no split for $$build at $$view"; tail -5 $$build/clock_split_$$view.log; exit 1; }; \
	        echo "== $$build"; grep -v "^         " $$build/clock_split_$$view.txt; \
	    done; \
	done
