# Awka-AME release 3.0: the compact derivative

COMPACT_BUILD = build/ame_compact
COMPACT_SRC = $(COMPACT_BUILD)/src
COMPACT_PATCHES = $(sort $(wildcard compact/rtl/*.patch)) $(sort $(wildcard compact/tb/*.patch))
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_SETTINGS=compact/settings.mk

.PHONY: compact-src

compact-src: $(COMPACT_SRC)/applied

# Copy the 2.2 source, then apply the patches of 3.0 in order. The copy is made again only when
# the 2.2 source or a patch of 3.0 changes in content.
$(COMPACT_BUILD)/src.inputs: FORCE $(LP_SRC)/applied $(COMPACT_PATCHES)
	@mkdir -p $(COMPACT_BUILD)
	@(cd $(LP_SRC) && find rtl tb model tests design.json -type f | sort | xargs sha256sum; cd $(CURDIR); \
	    sha256sum $(COMPACT_PATCHES) /dev/null) > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; echo "compact: sources changed"; fi

$(COMPACT_SRC)/applied: $(COMPACT_BUILD)/src.inputs
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests $(LP_SRC)/design.json $(COMPACT_SRC)/
	rm -f $(COMPACT_SRC)/applied
	@for patch in $(COMPACT_PATCHES); do \
	    echo "compact: applying $$patch"; \
	    patch -p1 -s -N -d $(COMPACT_SRC) < $$patch || { echo "compact: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@if find $(COMPACT_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "compact: FAIL, rejected hunks"; exit 1; fi
	touch $@

# Layout stages of 3.0, through the flow of release 1.0 with the settings of 3.0
.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-groute compact-route compact-gds compact-ir
compact-synth compact-floorplan compact-place compact-cts compact-groute compact-route compact-gds compact-ir: compact-src
	$(COMPACT_MAKE) $(subst compact-,,$@)

# Every signal pin of the placed and routed layouts of 3.0 keeps the edge, place in order, layer
# and shape of the 1.0 abstract
.PHONY: compact-check-pins compact-check-pins-fails
compact-check-pins:
	$(PYTHON) scripts/check_pin_order.py $(COMPACT_BUILD)/placed.def views/ame_top.lef
	@if [ -f $(COMPACT_BUILD)/final.def ]; then $(PYTHON) scripts/check_pin_order.py $(COMPACT_BUILD)/final.def views/ame_top.lef; fi

# Swap the places of cu_data[0] and cu_data[1] in a copy of the placed layout, and fail unless the
# check names the west edge's order
compact-check-pins-fails:
	sed -e 's/^\( *\)- cu_data\[0\] + NET cu_data\[0\] /\1- cu_data_swap + NET cu_data_swap /' \
	    -e 's/^\( *\)- cu_data\[1\] + NET cu_data\[1\] /\1- cu_data[0] + NET cu_data[0] /' \
	    -e 's/^\( *\)- cu_data_swap + NET cu_data_swap /\1- cu_data[1] + NET cu_data[1] /' \
	    $(COMPACT_BUILD)/placed.def > $(COMPACT_BUILD)/swapped_pins.def
	! cmp -s $(COMPACT_BUILD)/placed.def $(COMPACT_BUILD)/swapped_pins.def
	! $(PYTHON) scripts/check_pin_order.py $(COMPACT_BUILD)/swapped_pins.def views/ame_top.lef > $(COMPACT_BUILD)/swapped_pins.log
	@grep -q "FAIL, the west edge's order differs" $(COMPACT_BUILD)/swapped_pins.log \
	    || { echo "compact-check-pins-fails: FAIL, the swapped pins were not reported"; exit 1; }
	@echo "compact-check-pins-fails: PASS, the check named the west edge's order"

# Drop at each memory's supply pins at its power scaled to 1.2 GHz, on the first placed layout
.PHONY: compact-ir-memories
compact-ir-memories: compact-ir
	$(PYTHON) grade/ir_memories.py $(COMPACT_BUILD)/ir.rpt $(COMPACT_BUILD)

# Hand-off views, triage, pictures and equivalence of 3.0, by the rules of 1.0
.PHONY: compact-handoff compact-handoff-views compact-equiv compact-triage compact-pictures compact-readme-picture \
        compact-unit-picture
compact-handoff compact-handoff-views compact-equiv compact-triage compact-pictures compact-readme-picture compact-unit-picture: compact-src
	$(COMPACT_MAKE) $(subst compact-,,$@) TRIAGE_BUILD=$(COMPACT_BUILD)/triage

# The project's own checks on the placed and routed layouts of 3.0, as on 2.2, with the pins held
# to the edges and order of 1.0 in place of its places
COMPACT_CHECKS = $(filter-out check-pins check-pins-fails,$(GRADE_CHECKS))
.PHONY: compact-checks
compact-checks: compact-src
	$(COMPACT_MAKE) $(COMPACT_CHECKS) CHECK_BUILD=$(COMPACT_BUILD)/checks SCAN_FAULT_NAMES=grade/scan_gate_names.py
	$(MAKE) --no-print-directory compact-check-pins compact-check-pins-fails
	$(MAKE) --no-print-directory compact-hold-margin compact-hold-margin-fails

# The mean clock arrival at the port registers within 5 ps of 1.x at SS and at FF
COMPACT_ARRIVAL = $(foreach view,ss ff,--corner $(view) $(COMPACT_BUILD)/handoff/arrival_$(view).txt $(AME_BUILD)/handoff/arrival_$(view).txt)
.PHONY: compact-arrival compact-model-check
compact-arrival:
	$(PYTHON) scripts/check_arrival.py $(COMPACT_ARRIVAL)

# The views of both modes against the flat timing at 5 ps both ways
compact-model-check: compact-src
	$(COMPACT_MAKE) $(COMPACT_BUILD)/handoff/model_check.txt $(COMPACT_BUILD)/handoff/model_check_shift.txt

# The early sign-off of the placed layout of 3.0
.PHONY: compact-signoff-early compact-ci-bench compact-ci compact-all
compact-signoff-early: compact-src
	$(COMPACT_MAKE) place
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/compact_early.status
	@{ signoff run signoff/ame_compact.toml --early $(COMPACT_BUILD)/placed.def --out $(SIGNOFF_OUT)/compact_early -j $(CI_JOBS); \
	    echo $$? > $(SIGNOFF_OUT)/compact_early.status; } 2>&1 | tee $(SIGNOFF_OUT)/compact_early.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/compact_early)

# CI: the lock, design and bench of 3.0, with coverage and mutants, since its loader is new RTL
compact-ci-bench: compact-src
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/compact_ci.status
	@{ signoff run signoff/ame_compact.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/compact_ci -j $(CI_JOBS); \
	    echo $$? > $(SIGNOFF_OUT)/compact_ci.status; } 2>&1 | tee $(SIGNOFF_OUT)/compact_ci.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/compact_ci)

# CI: the flow of 3.0 through global placement with the placed-design, floorplan and pin checks,
# equivalence of that netlist with the RTL of 3.0, and its early sign-off
compact-ci: compact-src
	$(COMPACT_MAKE) place check-placed check-floorplan
	$(MAKE) --no-print-directory compact-check-pins compact-check-pins-fails
	$(COMPACT_MAKE) equiv
	$(MAKE) --no-print-directory compact-signoff-early

# Everything of 3.0 that sign-off reads, with the checks of its own and their failure demonstrations
compact-all:
	$(MAKE) --no-print-directory compact-src
	$(MAKE) --no-print-directory compact-gds compact-ir-memories compact-pictures compact-unit-picture
	$(MAKE) --no-print-directory compact-handoff compact-checks compact-equiv

# Power of 3.0 on the workload, and each macro clock pin's activity in it held to the access share
# that the 3.0 gate testbench counts on the same workload. The workload's CUs take 20,136 cycles
# each on average in 3.0.
COMPACT_CU_CYCLES = 20136
.PHONY: compact-power
compact-power: compact-src
	$(MAKE) --no-print-directory gate-compact-bench
	$(MAKE) --no-print-directory power POWER_LEVEL=ame_compact POWER_CU_CYCLES=$(COMPACT_CU_CYCLES)
	$(MAKE) --no-print-directory macro-activity POWER_LEVEL=ame_compact POWER_CU_CYCLES=$(COMPACT_CU_CYCLES) \
	    POWER_GATE_LOG=build/gate_compact/test=workload.log

# Slack by class of path on the routed layout of 3.0, at SS and FF in both modes, as for 2.2
.PHONY: compact-timing
compact-timing: $(COMPACT_BUILD)/timing.txt
$(eval $(call class_timing,$(COMPACT_BUILD),3.0))

# The hold stages' margin against the difference between their hold slack and sign-off's over every
# end of both modes at FF, on the final layout, with the report in the build folder
.PHONY: compact-hold-margin compact-hold-margin-fails
compact-hold-margin: compact-src
	$(COMPACT_MAKE) hold-margin-check

compact-hold-margin-fails: compact-src
	$(COMPACT_MAKE) hold-margin-check-fails
