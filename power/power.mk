# Awka-AME power on the workload

# Release 2.0 by default. Release 2.1 is measured with make power POWER_LEVEL=ame_1200_lp, from the
# same file names in its own build folder, and any file can be named on the command line.
POWER_LEVEL ?= ame_1200
POWER_BUILD ?= build/$(POWER_LEVEL)
POWER_NETLIST ?= $(POWER_BUILD)/final.v
POWER_SPEF ?= $(POWER_BUILD)/handoff/ame_top.spef
POWER_SOURCE ?= $(POWER_BUILD)/src
POWER_SDC ?= constraints/ame_1200/ame_func.sdc
POWER_LIMITS ?= signoff/$(POWER_LEVEL).limits.toml
POWER_OUT ?= build/power/$(POWER_LEVEL)

# Workload of the released testbench at the grade's clock, with the cycle count that every
# level of the grade must keep
POWER_PERIOD_NS ?= 0.833
POWER_CU_CYCLES ?= 20207
POWER_SCOPE = ame_tb/dut

# Sign-off's figure for the level, which the total must meet within the tolerance. Only 2.0 has
# one so far.
POWER_SIGNOFF_MW_ame_1200 = 99.2
POWER_SIGNOFF_MW ?= $(POWER_SIGNOFF_MW_$(POWER_LEVEL))
POWER_TOLERANCE_PCT ?= 2.0

# Log of the gate bench with a GATE line for each macro clock gate, for the activity check
POWER_GATE_LOG ?=

# Cell models of the netlist, from the kit's Liberty as the own netlist checks have them
POWER_CELL_LIBS ?= $(CELL_MODEL_LIBS)
POWER_CELLS = $(POWER_OUT)/cells.v

POWER_LOAD = $(POWER_OUT)/load
POWER_BENCH = $(addprefix $(POWER_SOURCE)/tb/,ame_tb_pkg.sv ame_tb_monitor.sv ame_tb.sv ICGx1_ASAP7_75t_R.sv) \
              $(wildcard $(POWER_SOURCE)/tb/models/*.sv)

.PHONY: power power-sim power-loads power-run macro-activity macro-activity-fails FORCE

power: $(POWER_OUT)/power_report.json

power-sim: $(POWER_OUT)/workload.saif
power-loads: $(POWER_LOAD)/load_counts.json
power-run: $(POWER_OUT)/instance_power.json

$(POWER_OUT) $(POWER_LOAD):
	mkdir -p $@

# A step reruns only when the content of its inputs changes, as the layout stages do. The
# level's files are read, never made, from here.
define power_inputs
$(1): FORCE $(4) | $(POWER_OUT) $(POWER_LOAD)
	@(sha256sum $(2) && echo '$(3)') > $$@.new || { rm -f $$@.new; echo "power: FAIL, an input of $$(notdir $$@) is missing"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "power: $$(notdir $$@) changed"; fi
endef

$(eval $(call power_inputs,$(POWER_OUT)/sim.inputs,$(POWER_NETLIST) $(POWER_CELLS) $(POWER_BENCH) power/gate_sim.sh \
    power/saif_dump.sv power/trace.vlt,$(POWER_PERIOD_NS) $(POWER_CU_CYCLES),$(POWER_CELLS)))
$(eval $(call power_inputs,$(POWER_LOAD)/load.inputs,$(POWER_SOURCE)/design.json $(wildcard $(POWER_SOURCE)/rtl/*.sv) \
    $(POWER_BENCH) power/load_groups.py power/load_count.py,$(POWER_PERIOD_NS) $(POWER_CU_CYCLES)))
$(eval $(call power_inputs,$(POWER_OUT)/run.inputs,$(POWER_NETLIST) $(POWER_SPEF) $(POWER_SDC) power/power.tcl,\
    $(TYPICAL_LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)))

$(POWER_CELLS): scripts/cell_models.py flow/config.mk | $(POWER_OUT)
	@test -n "$(POWER_CELL_LIBS)" || { echo "power: FAIL, no Liberty files for the cell models"; exit 1; }
	$(PYTHON) scripts/cell_models.py $@ --liberty $(POWER_CELL_LIBS) --lef $(SC_LEF) $(ADDITIONAL_LEFS)

# Activity of the routed netlist on the workload
$(POWER_OUT)/workload.saif: $(POWER_OUT)/sim.inputs
	POWER_PERIOD_NS=$(POWER_PERIOD_NS) POWER_CU_CYCLES=$(POWER_CU_CYCLES) \
	    power/gate_sim.sh $(POWER_NETLIST) $(POWER_SOURCE) $(POWER_CELLS) $(POWER_OUT)

# Register groups, register loads and macro accesses of the RTL on the workload
$(POWER_LOAD)/load_counts.json: $(POWER_LOAD)/load.inputs
	yosys -q -l $(POWER_LOAD)/yosys.log -y power/load_groups.py -- $(POWER_SOURCE) $(POWER_LOAD) > $(POWER_LOAD)/groups.log 2>&1 \
	    || { tail -5 $(POWER_LOAD)/groups.log; echo "power: FAIL, register groups, log in $(POWER_LOAD)/groups.log"; exit 1; }
	@grep "^load-groups:" $(POWER_LOAD)/groups.log
	$(PYTHON) power/load_count.py $(POWER_SOURCE) $(POWER_LOAD) --period-ns $(POWER_PERIOD_NS) --cu-cycles $(POWER_CU_CYCLES)

# Power of every instance at TT
$(POWER_OUT)/instance_power.json: $(POWER_OUT)/run.inputs $(POWER_OUT)/workload.saif
	POWER_OUT=$(POWER_OUT) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
	POWER_SAIF=$(POWER_OUT)/workload.saif POWER_SCOPE=$(POWER_SCOPE) POWER_LIBS="$(TYPICAL_LIB_FILES)" \
	POWER_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    $(OPENROAD) -exit power/power.tcl > $(POWER_OUT)/power.log 2>&1 \
	    || { tail -20 $(POWER_OUT)/power.log; echo "power: FAIL, the power run, log in $(POWER_OUT)/power.log"; exit 1; }
	@grep "^power:" $(POWER_OUT)/power.log
	@! grep -E "^\[ERROR|^Error" $(POWER_OUT)/power.log || { echo "power: FAIL, errors in $(POWER_OUT)/power.log"; exit 1; }

# Tables by group, unit, macro pin and register group
$(POWER_OUT)/power_report.json: $(POWER_OUT)/instance_power.json $(POWER_LOAD)/load_counts.json power/power_report.py $(POWER_LIMITS)
	$(PYTHON) power/power_report.py $(POWER_OUT) $(POWER_LOAD)/load_counts.json $(POWER_LIMITS) --level $(POWER_LEVEL) \
	    --period-ns $(POWER_PERIOD_NS) --tolerance-pct $(POWER_TOLERANCE_PCT) \
	    $(if $(POWER_SIGNOFF_MW),--reference-mw $(POWER_SIGNOFF_MW))

# Each macro clock pin's activity in the power run against the gate bench's counts
macro-activity: $(POWER_OUT)/power_report.json
	@test -n "$(POWER_GATE_LOG)" || { echo "macro-activity: FAIL, POWER_GATE_LOG names no gate bench log"; exit 1; }
	$(PYTHON) power/macro_activity.py $(POWER_OUT)/power_report.json $(POWER_GATE_LOG)

# Hold 2.0, whose macro clock pins pulse in every cycle, to the access counts of its own RTL,
# and fail unless the check fails on each of the eleven pins. It runs at the default level.
POWER_FAILS = build/power/ame_1200
macro-activity-fails: $(POWER_FAILS)/power_report.json
	! $(PYTHON) power/macro_activity.py $(POWER_FAILS)/power_report.json $(POWER_FAILS)/load/access.log \
	    > $(POWER_FAILS)/macro_activity_fails.log
	@cat $(POWER_FAILS)/macro_activity_fails.log
	@test $$(grep -c -E "^FAIL u_[a-z0-9_]+\.u_macro/(clk|wclk|rclk): pulses in " $(POWER_FAILS)/macro_activity_fails.log) -eq 11 \
	    || { echo "macro-activity-fails: FAIL, the check did not fail on all eleven pins"; exit 1; }
	@echo "macro-activity-fails: PASS, the check failed on the eleven ungated pins of 2.0"
