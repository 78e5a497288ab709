# Awka-AME clock gate testbench, for release 2.1

GATE_BAD = build/gate_bad

.PHONY: gate-bench gate-bench-fails

gate-bench: lp-src
	bench/gate_run.sh

# Hold the quarter banks' read gates open in one copy of the 2.1 RTL and the
# reference loader's low_half gate in another, and fail unless the bench
# fails on each with a message that names the held gate and no other
gate-bench-fails: lp-src
	rm -rf $(GATE_BAD)
	mkdir -p $(GATE_BAD)/macro $(GATE_BAD)/register
	cp -r $(LP_SRC)/rtl $(GATE_BAD)/macro/rtl
	sed -i 's/\.enable     (ren),/.enable     (1'"'"'b1),/' $(GATE_BAD)/macro/rtl/ame_rf_64x64.sv
	! cmp -s $(LP_SRC)/rtl/ame_rf_64x64.sv $(GATE_BAD)/macro/rtl/ame_rf_64x64.sv
	! RTL="$$(ls $(GATE_BAD)/macro/rtl/*.sv)" GATE_BUILD=$(GATE_BAD)/macro/build \
	    bench/gate_run.sh > $(GATE_BAD)/macro/run.log 2>&1
	@grep -E "^test=|passed," $(GATE_BAD)/macro/run.log
	@grep -q "BENCH FAIL: gate u_quarter_bank[01].u_read_gate, cycle" $(GATE_BAD)/macro/build/*.log \
	    || { echo "gate-bench-fails: FAIL, no run named the held read gate"; exit 1; }
	@! grep -h "BENCH FAIL: gate " $(GATE_BAD)/macro/build/*.log | grep -v "gate u_quarter_bank[01].u_read_gate," \
	    || { echo "gate-bench-fails: FAIL, a gate other than the held one was named"; exit 1; }
	cp -r $(LP_SRC)/rtl $(GATE_BAD)/register/rtl
	sed -i 's/\.enable     ((b_valid & ~b_beat\[0\]) | ~rst_n),/.enable     (1'"'"'b1),/' \
	    $(GATE_BAD)/register/rtl/ame_ref_loader.sv
	! cmp -s $(LP_SRC)/rtl/ame_ref_loader.sv $(GATE_BAD)/register/rtl/ame_ref_loader.sv
	! RTL="$$(ls $(GATE_BAD)/register/rtl/*.sv)" GATE_BUILD=$(GATE_BAD)/register/build \
	    bench/gate_run.sh > $(GATE_BAD)/register/run.log 2>&1
	@grep -E "^test=|passed," $(GATE_BAD)/register/run.log
	@grep -q "BENCH FAIL: gate u_ref_loader.u_low_half_gate, cycle" $(GATE_BAD)/register/build/*.log \
	    || { echo "gate-bench-fails: FAIL, no run named the held low_half gate"; exit 1; }
	@! grep -h "BENCH FAIL: gate " $(GATE_BAD)/register/build/*.log | grep -v "gate u_ref_loader.u_low_half_gate," \
	    || { echo "gate-bench-fails: FAIL, a gate other than the held one was named"; exit 1; }
	@echo "gate-bench-fails: PASS, the bench failed on a held macro gate and on a held register gate"
