# Awka-AME status and counter reads through each reset, for release 3.0

STATUS_BAD = build/ame_compact/status_bad
STATUS_BAD_SRC = $(STATUS_BAD)/src
STATUS_MEND = compact/rtl/03_status_crossing.patch
STATUS_BAD_PATCHES = $(filter-out $(STATUS_MEND),$(COMPACT_PATCHES))
STATUS_PERIOD_NS = 0.833

# The first failure that each run must print on the unmended source
STATUS_SYMPTOM_core_reset = BENCH FAIL: core reset: read [0-9]+, (CU_COUNT at .* returned [1-9][0-9]*, expected 0|STATUS at .* returned 0x[0-9a-f]+, expected bits 1 and 2 low) late in the reset
STATUS_SYMPTOM_reg_reset = BENCH FAIL: register reset: read [0-9]+, CU_COUNT at .* returned [0-9]+, the count before the reset

.PHONY: compact-status-bench-fails

# Run one bench run on the unmended source, and fail unless its first failure names its symptom
define status_bad_run
	@echo "compact-status-bench-fails: running +test=$(1) on the unmended source"
	@timeout 120 $(STATUS_BAD)/obj/ame_tb +test=$(1) +period_ns=$(STATUS_PERIOD_NS) > $(STATUS_BAD)/$(1).log 2>&1; \
	    echo "compact-status-bench-fails: +test=$(1) ended with status $$?, log in $(STATUS_BAD)/$(1).log"
	@grep -m1 "BENCH FAIL" $(STATUS_BAD)/$(1).log \
	    || { echo "compact-status-bench-fails: FAIL, +test=$(1) printed no BENCH FAIL, log in $(STATUS_BAD)/$(1).log"; exit 1; }
	@grep -m1 "BENCH FAIL" $(STATUS_BAD)/$(1).log | grep -qE "$(STATUS_SYMPTOM_$(1))" \
	    || { echo "compact-status-bench-fails: FAIL, +test=$(1) failed first on something else"; exit 1; }
endef

# Build the 3.0 source from 2.2 with every patch of 3.0 but the status crossing's mend, and fail
# unless the core reset run reads a count or a configured STATUS late in a long core reset and the
# register reset run reads the count from before a register reset held over a cost beat
compact-status-bench-fails: compact-src
	rm -rf $(STATUS_BAD)
	mkdir -p $(STATUS_BAD_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests $(LP_SRC)/design.json $(STATUS_BAD_SRC)/
	@for patch in $(STATUS_BAD_PATCHES); do \
	    echo "compact-status-bench-fails: applying $$patch"; \
	    patch -p1 -s -N -d $(STATUS_BAD_SRC) < $$patch \
	        || { echo "compact-status-bench-fails: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@test "$$(diff -rq $(COMPACT_SRC)/rtl $(STATUS_BAD_SRC)/rtl)" = "Files $(COMPACT_SRC)/rtl/ame_regs.sv and $(STATUS_BAD_SRC)/rtl/ame_regs.sv differ" \
	    || { echo "compact-status-bench-fails: FAIL, the copy does not differ from 3.0 in the register block alone"; exit 1; }
	@diff -rq $(COMPACT_SRC)/tb $(STATUS_BAD_SRC)/tb \
	    || { echo "compact-status-bench-fails: FAIL, the copy's testbench differs from that of 3.0"; exit 1; }
	@printf '%s\n' $(sort $(wildcard $(COMPACT_SRC)/rtl/*.sv)) $(sort $(wildcard $(COMPACT_SRC)/tb/models/*.sv)) \
	    $(COMPACT_SRC)/tb/ICGx1_ASAP7_75t_R.sv $(addprefix $(COMPACT_SRC)/tb/,ame_tb_pkg.sv ame_tb_monitor.sv ame_tb.sv) \
	    | sed 's|^$(COMPACT_SRC)/|$(STATUS_BAD_SRC)/|' > $(STATUS_BAD)/files.f
	@echo "compact-status-bench-fails: building with Verilator into $(STATUS_BAD)/obj"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module ame_tb \
	    '-DAME_CASES="$(STATUS_BAD_SRC)/tests/cases/"' --Mdir $(STATUS_BAD)/obj -o ame_tb -f $(STATUS_BAD)/files.f \
	    > $(STATUS_BAD)/build.log 2>&1 || { tail -20 $(STATUS_BAD)/build.log; echo "compact-status-bench-fails: FAIL, build"; exit 1; }
	$(call status_bad_run,core_reset)
	$(call status_bad_run,reg_reset)
	@echo "compact-status-bench-fails: PASS, both runs failed on the unmended status crossing with their own symptoms"
