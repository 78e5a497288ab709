# Awka-AME clock gate testbench and window-to-cost check, for release 3.0

GATE_COMPACT_BAD = build/gate_compact_bad
GATE_COMPACT_RUNS = 17

.PHONY: gate-compact-bench gate-compact-bench-fails

gate-compact-bench: compact-src
	COMPACT_SRC=$(COMPACT_SRC) bench/gate_compact_run.sh

# Held-open copies of the 3.0 RTL: the file, the edit and the gate that the bench must name
gate_compact_comma := ,
gate_held_file_macro = ame_rf_64x64.sv
gate_held_edit_macro = s/\.enable     (ren)$(gate_compact_comma)/.enable     (1'b1)$(gate_compact_comma)/
gate_held_gate_macro = u_quarter_bank[01].u_read_gate
gate_held_file_register = ame_ref_loader.sv
gate_held_edit_register = s/\.enable     ((b_valid & ~b_beat\[0\]) | ~rst_n)$(gate_compact_comma)/.enable     (1'b1)$(gate_compact_comma)/
gate_held_gate_register = u_ref_loader.u_low_half_gate
gate_held_file_fifo = ame_cu_loader.sv
gate_held_edit_fifo = s/\.enable     (push | ~rst_n)$(gate_compact_comma)/.enable     (1'b1)$(gate_compact_comma)/
gate_held_gate_fifo = u_cu_loader.u_fifo_gate
gate_held_file_merge = ame_cu_loader.sv
gate_held_edit_merge = s/\.enable     (read_valid | ~rst_n)$(gate_compact_comma)/.enable     (1'b1)$(gate_compact_comma)/
gate_held_gate_merge = u_cu_loader.u_merge_gate

# Hold one gate open in a copy, and fail unless every run failed naming that gate and no other
define gate_compact_held
	rm -rf $(GATE_COMPACT_BAD)/$(1)
	mkdir -p $(GATE_COMPACT_BAD)/$(1)
	cp -r $(COMPACT_SRC)/rtl $(GATE_COMPACT_BAD)/$(1)/rtl
	sed -i "$(gate_held_edit_$(1))" $(GATE_COMPACT_BAD)/$(1)/rtl/$(gate_held_file_$(1))
	@test "$$(diff -r $(COMPACT_SRC)/rtl $(GATE_COMPACT_BAD)/$(1)/rtl | grep -c '^>')" = 1 \
	    || { echo "gate-compact-bench-fails: FAIL, the $(1) copy does not differ from 3.0 in exactly one line"; exit 1; }
	! RTL="$$(ls $(GATE_COMPACT_BAD)/$(1)/rtl/*.sv)" COMPACT_SRC=$(COMPACT_SRC) GATE_BUILD=$(GATE_COMPACT_BAD)/$(1)/build \
	    bench/gate_compact_run.sh > $(GATE_COMPACT_BAD)/$(1)/run.log 2>&1
	@grep -E "^(test|four_state)|passed," $(GATE_COMPACT_BAD)/$(1)/run.log
	@grep -qx "0 passed, $(GATE_COMPACT_RUNS) failed" $(GATE_COMPACT_BAD)/$(1)/run.log \
	    || { echo "gate-compact-bench-fails: FAIL, not all $(GATE_COMPACT_RUNS) runs failed with $(gate_held_gate_$(1)) held open"; exit 1; }
	@grep -E "^(test|four_state)" $(GATE_COMPACT_BAD)/$(1)/run.log | while read -r run verdict rest; do \
	    grep -q "BENCH FAIL: gate $(gate_held_gate_$(1)), cycle" "$(GATE_COMPACT_BAD)/$(1)/build/$$run.log" \
	        || { echo "gate-compact-bench-fails: FAIL, $$run did not name $(gate_held_gate_$(1))"; exit 1; }; \
	done
	@! grep -h "BENCH FAIL: gate " $(GATE_COMPACT_BAD)/$(1)/build/*.log | grep -v "gate $(gate_held_gate_$(1))," \
	    || { echo "gate-compact-bench-fails: FAIL, a gate other than $(gate_held_gate_$(1)) was named"; exit 1; }
	@echo "gate-compact-bench-fails: every run named $(gate_held_gate_$(1)) held open"
endef

# After the four held gates, a fifth copy lets a merged word be written while the SAD stage reads,
# which only a loader access that waits on a read can show. The collide runs must fail on it with a
# result mismatch, or first with the loader's completion check, which sees the merged word never
# written back, and every other run must pass.
gate-compact-bench-fails: compact-src
	$(call gate_compact_held,macro)
	$(call gate_compact_held,register)
	$(call gate_compact_held,fifo)
	$(call gate_compact_held,merge)
	rm -rf $(GATE_COMPACT_BAD)/reach
	mkdir -p $(GATE_COMPACT_BAD)/reach
	cp -r $(COMPACT_SRC)/rtl $(GATE_COMPACT_BAD)/reach/rtl
	sed -i 's/assign write_merged = port_free & merge_waiting;/assign write_merged = merge_waiting;/' \
	    $(GATE_COMPACT_BAD)/reach/rtl/ame_cu_loader.sv
	@test "$$(diff -r $(COMPACT_SRC)/rtl $(GATE_COMPACT_BAD)/reach/rtl | grep -c '^>')" = 1 \
	    || { echo "gate-compact-bench-fails: FAIL, the reach copy does not differ from 3.0 in exactly one line"; exit 1; }
	! RTL="$$(ls $(GATE_COMPACT_BAD)/reach/rtl/*.sv)" COMPACT_SRC=$(COMPACT_SRC) GATE_BUILD=$(GATE_COMPACT_BAD)/reach/build \
	    bench/gate_compact_run.sh > $(GATE_COMPACT_BAD)/reach/run.log 2>&1
	@grep -E "^(test|four_state)|passed," $(GATE_COMPACT_BAD)/reach/run.log
	@test "$$(grep -cE '^(test|four_state)' $(GATE_COMPACT_BAD)/reach/run.log)" = $(GATE_COMPACT_RUNS) \
	    || { echo "gate-compact-bench-fails: FAIL, the reach copy did not give $(GATE_COMPACT_RUNS) verdicts"; exit 1; }
	@grep -E "^(test|four_state)" $(GATE_COMPACT_BAD)/reach/run.log | while read -r run verdict rest; do \
	    case "$$run" in test=collide*) want=FAIL ;; *) want=PASS ;; esac; \
	    [ "$$verdict" = "$$want" ] || { echo "gate-compact-bench-fails: FAIL, $$run gave $$verdict on the reach copy"; exit 1; }; \
	    [ $$want = PASS ] || grep -qE "BENCH FAIL: (result mismatch|loader completion: )" "$(GATE_COMPACT_BAD)/reach/build/$$run.log" \
	        || { echo "gate-compact-bench-fails: FAIL, $$run did not see the write that met a read"; exit 1; }; \
	done
	@grep -qE "^test=collide" $(GATE_COMPACT_BAD)/reach/run.log \
	    || { echo "gate-compact-bench-fails: FAIL, no collide run"; exit 1; }
	@echo "gate-compact-bench-fails: PASS, every run failed naming the held gate in each of the four copies, and only the collide runs on the reach copy"

# The released testbench on 2.2 and on 3.0, timing each workload CU at the ports from its window's
# first beat to its cost beat
WINDOW_COST_BUILD = build/window_cost
window_cost_files = $(sort $(wildcard $(1)/rtl/*.sv)) $(sort $(wildcard $(1)/tb/models/*.sv)) \
    $(1)/tb/ICGx1_ASAP7_75t_R.sv $(1)/tb/ame_tb_pkg.sv $(1)/tb/ame_tb_monitor.sv bench/ame_window_cost_tb.sv \
    $(1)/tb/ame_tb.sv

define window_cost_run
	rm -rf $(2)
	mkdir -p $(2)
	@printf '%s\n' $(call window_cost_files,$(1)) > $(2)/files.f
	@echo "window-cost: building with Verilator into $(2)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	    --top-module ame_window_cost_tb '-DAME_CASES="$(1)/tests/cases/"' \
	    --Mdir $(2)/obj -o tb -f $(2)/files.f > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	@echo "window-cost: running the workload of $(1)"
	$(2)/obj/tb +test=workload +period_ns=0.833 > $(2)/workload.log 2>&1 || { tail -5 $(2)/workload.log; exit 1; }
endef

.PHONY: window-cost-run window-cost-check window-cost-check-fails

window-cost-run: lp-src compact-src
	$(call window_cost_run,$(LP_SRC),$(WINDOW_COST_BUILD)/2.2)
	$(call window_cost_run,$(COMPACT_SRC),$(WINDOW_COST_BUILD)/3.0)

window-cost-check: window-cost-run
	$(PYTHON) scripts/check_window_cost.py $(WINDOW_COST_BUILD)/2.2/workload.log $(WINDOW_COST_BUILD)/3.0/workload.log

# Move the cost beat of CU 2 one cycle later in a copy of the 3.0 log, and fail unless the check
# fails on that CU alone
window-cost-check-fails: window-cost-run
	awk '$$1 == "WINDOW_COST" && $$2 == "cu" && $$3 == "2" { $$9 = $$9 + 1 } { print }' \
	    $(WINDOW_COST_BUILD)/3.0/workload.log > $(WINDOW_COST_BUILD)/moved.log
	@test "$$(diff $(WINDOW_COST_BUILD)/3.0/workload.log $(WINDOW_COST_BUILD)/moved.log | grep -c '^>')" = 1 \
	    || { echo "window-cost-check-fails: FAIL, the copy does not move exactly one cost beat"; exit 1; }
	! $(PYTHON) scripts/check_window_cost.py $(WINDOW_COST_BUILD)/2.2/workload.log $(WINDOW_COST_BUILD)/moved.log \
	    > $(WINDOW_COST_BUILD)/moved_check.log 2>&1
	@cat $(WINDOW_COST_BUILD)/moved_check.log
	@test "$$(grep -c '^FAIL CU ' $(WINDOW_COST_BUILD)/moved_check.log)" = 1 && grep -q '^FAIL CU 2 seq ' $(WINDOW_COST_BUILD)/moved_check.log \
	    || { echo "window-cost-check-fails: FAIL, the check did not fail on CU 2 alone"; exit 1; }
	@echo "window-cost-check-fails: PASS, the check failed on the moved cost beat"
