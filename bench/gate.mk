# Awka-AME clock gate testbench, for releases 2.1 and 2.2

GATE_BAD = build/gate_bad

.PHONY: gate-bench gate-bench-fails

gate-bench: lp-src
	bench/gate_run.sh

# The runs added in release 2.2, by the names of their logs
GATE_NEW_RUNS = test=collide,seed=1,passes=5 test=collide,seed=2,case=exit_on test=capture,seed=1 \
    test=capture,seed=2,case=rotation four_state,test=workload four_state,test=core_reset four_state,test=capture,seed=3
GATE_COLLIDE_RUNS = $(filter test=collide%,$(GATE_NEW_RUNS))
GATE_CAPTURE_RUNS = $(filter test=capture%,$(GATE_NEW_RUNS))
GATE_FOUR_STATE_RUNS = $(filter four_state%,$(GATE_NEW_RUNS))

# Fail unless each of the runs in $(3), logged under $(1), failed naming the gate $(2)
define gate_named
	@for run in $(3); do \
	    grep -q "BENCH FAIL: gate $(2), cycle" "$(1)/$$run.log" \
	        || { echo "gate-bench-fails: FAIL, $$run did not name $(2)"; exit 1; }; \
	done
endef

# Hold the quarter banks' read gates open in one copy of the 2.1 RTL and the
# reference loader's low_half gate in another, and fail unless the bench
# fails on each with a message that names the held gate and no other, and
# unless every run of 2.2 names it. A third copy holds three faults that
# only the runs of 2.2 reach: u_half_bank0's gate held open while scan_mode
# is high, which capture cycles show, write_valid without its reset, which a
# four-state run shows, and the CU buffer access dropped in every cycle in
# which a write meets a read, which a collision shows. Each run of 2.2 must
# fail on it and every other run must pass.
gate-bench-fails: lp-src
	rm -rf $(GATE_BAD)
	mkdir -p $(GATE_BAD)/macro $(GATE_BAD)/register $(GATE_BAD)/reach
	cp -r $(LP_SRC)/rtl $(GATE_BAD)/macro/rtl
	sed -i 's/\.enable     (ren),/.enable     (1'"'"'b1),/' $(GATE_BAD)/macro/rtl/ame_rf_64x64.sv
	! cmp -s $(LP_SRC)/rtl/ame_rf_64x64.sv $(GATE_BAD)/macro/rtl/ame_rf_64x64.sv
	! RTL="$$(ls $(GATE_BAD)/macro/rtl/*.sv)" GATE_BUILD=$(GATE_BAD)/macro/build \
	    bench/gate_run.sh > $(GATE_BAD)/macro/run.log 2>&1
	@grep -E "^(test|four_state)|passed," $(GATE_BAD)/macro/run.log
	@grep -q "BENCH FAIL: gate u_quarter_bank[01].u_read_gate, cycle" $(GATE_BAD)/macro/build/*.log \
	    || { echo "gate-bench-fails: FAIL, no run named the held read gate"; exit 1; }
	@! grep -h "BENCH FAIL: gate " $(GATE_BAD)/macro/build/*.log | grep -v "gate u_quarter_bank[01].u_read_gate," \
	    || { echo "gate-bench-fails: FAIL, a gate other than the held one was named"; exit 1; }
	$(call gate_named,$(GATE_BAD)/macro/build,u_quarter_bank[01].u_read_gate,$(GATE_NEW_RUNS))
	cp -r $(LP_SRC)/rtl $(GATE_BAD)/register/rtl
	sed -i 's/\.enable     ((b_valid & ~b_beat\[0\]) | ~rst_n),/.enable     (1'"'"'b1),/' \
	    $(GATE_BAD)/register/rtl/ame_ref_loader.sv
	! cmp -s $(LP_SRC)/rtl/ame_ref_loader.sv $(GATE_BAD)/register/rtl/ame_ref_loader.sv
	! RTL="$$(ls $(GATE_BAD)/register/rtl/*.sv)" GATE_BUILD=$(GATE_BAD)/register/build \
	    bench/gate_run.sh > $(GATE_BAD)/register/run.log 2>&1
	@grep -E "^(test|four_state)|passed," $(GATE_BAD)/register/run.log
	@grep -q "BENCH FAIL: gate u_ref_loader.u_low_half_gate, cycle" $(GATE_BAD)/register/build/*.log \
	    || { echo "gate-bench-fails: FAIL, no run named the held low_half gate"; exit 1; }
	@! grep -h "BENCH FAIL: gate " $(GATE_BAD)/register/build/*.log | grep -v "gate u_ref_loader.u_low_half_gate," \
	    || { echo "gate-bench-fails: FAIL, a gate other than the held one was named"; exit 1; }
	$(call gate_named,$(GATE_BAD)/register/build,u_ref_loader.u_low_half_gate,$(GATE_NEW_RUNS))
	cp -r $(LP_SRC)/rtl $(GATE_BAD)/reach/rtl
	sed -i '/u_half_bank0 (/,/);/s/\.scan_en(scan_en),/.scan_en(scan_en | scan_mode),/' $(GATE_BAD)/reach/rtl/ame_top.sv
	sed -i "/pending <= '0;/{n;s/write_valid <= 1'b0;/write_valid <= write_valid;/}" $(GATE_BAD)/reach/rtl/ame_cu_loader.sv
	sed -i 's/assign buffer_ce = cu_read | write_valid;/assign buffer_ce = cu_read ^ write_valid;/' \
	    $(GATE_BAD)/reach/rtl/ame_cu_loader.sv
	@test "$$(diff $(LP_SRC)/rtl $(GATE_BAD)/reach/rtl | grep -c '^>')" = 3 \
	    || { echo "gate-bench-fails: FAIL, the three faults were not all made"; exit 1; }
	! RTL="$$(ls $(GATE_BAD)/reach/rtl/*.sv)" GATE_BUILD=$(GATE_BAD)/reach/build \
	    bench/gate_run.sh > $(GATE_BAD)/reach/run.log 2>&1
	@grep -E "^(test|four_state)|passed," $(GATE_BAD)/reach/run.log
	@grep -E "^(test|four_state)" $(GATE_BAD)/reach/run.log | while read -r run verdict rest; do \
	    case " $(GATE_NEW_RUNS) " in *" $$run "*) want=FAIL ;; *) want=PASS ;; esac; \
	    [ "$$verdict" = "$$want" ] || { echo "gate-bench-fails: FAIL, $$run gave $$verdict on the third copy"; exit 1; }; \
	done
	@for run in $(GATE_NEW_RUNS); do \
	    grep -qE "^$$run +FAIL" $(GATE_BAD)/reach/run.log || { echo "gate-bench-fails: FAIL, no verdict of $$run"; exit 1; }; \
	done
	$(call gate_named,$(GATE_BAD)/reach/build,u_half_bank0.u_clock_gate,$(GATE_CAPTURE_RUNS))
	$(call gate_named,$(GATE_BAD)/reach/build,u_cu_buffer.u_clock_gate,$(GATE_FOUR_STATE_RUNS))
	@for run in $(GATE_COLLIDE_RUNS); do \
	    grep -q "BENCH FAIL: result mismatch" $(GATE_BAD)/reach/build/$$run.log \
	        || { echo "gate-bench-fails: FAIL, $$run did not see the dropped CU buffer access"; exit 1; }; \
	done
	@echo "gate-bench-fails: PASS, every run failed on each held gate, and only the runs of 2.2 on the faults that they reach"

# The released testbench with a check bound into each memory model that the memory is clocked
# only at an edge at which it is enabled. It reaches no name inside the design, so sign-off's
# coverage and mutant runs take it as an extra bench, which they can't with the gate testbench.
MACRO_CLOCK_BUILD = build/macro_clock
MACRO_CLOCK_RUNS = test=workload test=stalls,seed=1 test=core_reset test=reg_reset test=config
macro_clock_files = $(sort $(wildcard $(1)/*.sv)) $(sort $(wildcard $(LP_SRC)/tb/models/*.sv)) \
    $(LP_SRC)/tb/ICGx1_ASAP7_75t_R.sv $(LP_SRC)/tb/ame_tb_pkg.sv $(LP_SRC)/tb/ame_tb_monitor.sv \
    bench/ame_macro_clock_tb.sv $(LP_SRC)/tb/ame_tb.sv

define macro_clock_run
	rm -rf $(2)
	mkdir -p $(2)
	printf '%s\n' $(call macro_clock_files,$(1)) > $(2)/files.f
	@echo "macro-clock: building with Verilator into $(2)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module ame_macro_clock_tb \
	    --Mdir $(2)/obj -o tb -f $(2)/files.f > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	@failed=0; for run in $(MACRO_CLOCK_RUNS); do \
	    $(2)/obj/tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=0.833 > $(2)/$$run.log 2>&1; \
	    last=$$(grep -v '^- ' $(2)/$$run.log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(2)/$$run.log; then echo "$$run PASS"; \
	    else echo "$$run FAIL  $$(grep -m1 'BENCH FAIL' $(2)/$$run.log)"; failed=$$((failed + 1)); fi; \
	done; echo "macro-clock: $$failed of $(words $(MACRO_CLOCK_RUNS)) runs failed"; [ $$failed = 0 ]
endef

.PHONY: macro-clock-bench macro-clock-bench-fails
macro-clock-bench: lp-src
	$(call macro_clock_run,$(LP_SRC)/rtl,$(MACRO_CLOCK_BUILD))

# Hold the half banks' gates open in a copy of the 2.1 RTL, and fail unless every run fails
macro-clock-bench-fails: lp-src
	rm -rf $(GATE_BAD)/macro_clock
	mkdir -p $(GATE_BAD)/macro_clock
	cp -r $(LP_SRC)/rtl $(GATE_BAD)/macro_clock/rtl
	sed -i 's/\.enable     (ce),/.enable     (1'"'"'b1),/' $(GATE_BAD)/macro_clock/rtl/ame_sram_256x64.sv
	! cmp -s $(LP_SRC)/rtl/ame_sram_256x64.sv $(GATE_BAD)/macro_clock/rtl/ame_sram_256x64.sv
	! $(MAKE) --no-print-directory macro-clock-run-bad > $(GATE_BAD)/macro_clock/run.log 2>&1
	@cat $(GATE_BAD)/macro_clock/run.log | grep -E "PASS|FAIL|failed"
	@grep -q "macro-clock: $(words $(MACRO_CLOCK_RUNS)) of $(words $(MACRO_CLOCK_RUNS)) runs failed" $(GATE_BAD)/macro_clock/run.log \
	    || { echo "macro-clock-bench-fails: FAIL, a run passed with the half banks' gates held open"; exit 1; }
	@echo "macro-clock-bench-fails: PASS, every run failed with the half banks' gates held open"

.PHONY: macro-clock-run-bad
macro-clock-run-bad:
	$(call macro_clock_run,$(GATE_BAD)/macro_clock/rtl,$(GATE_BAD)/macro_clock/build)
