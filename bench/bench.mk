# Awka-AME early exit off testbench, for release 1.1 and the 1.2 GHz grade

EXIT_OFF_BAD = build/exit_off_bad

.PHONY: exit-off-cases exit-off-bench exit-off-bench-grade exit-off-bench-fails

# Regenerate the committed cases from the 1.1 model
exit-off-cases: $(ECO_SRC)/applied
	$(PYTHON) bench/gen_cases.py --src $(ECO_SRC) --out bench/cases

exit-off-bench: $(ECO_SRC)/applied
	bench/run.sh

exit-off-bench-grade: grade-src
	RTL="$(sort $(wildcard $(GRADE_SRC)/rtl/*.sv))" TB_SRC=$(GRADE_SRC)/tb PERIOD_NS=0.833 \
	    EXIT_OFF_BUILD=build/exit_off_1200 bench/run.sh

# Obey the bit at the full level alone in a copy of the 1.1 RTL, and fail unless the timed run
# reports a time that breaks the rule
exit-off-bench-fails: $(ECO_SRC)/applied
	rm -rf $(EXIT_OFF_BAD)
	mkdir -p $(EXIT_OFF_BAD)
	cp -r $(ECO_SRC)/rtl $(EXIT_OFF_BAD)/rtl
	sed -i 's/(cost_last || !early_exit_off)/(cost_last || !(early_exit_off \&\& level == 2'"'"'d2))/' \
	    $(EXIT_OFF_BAD)/rtl/ame_sad_cost.sv
	! cmp -s $(ECO_SRC)/rtl/ame_sad_cost.sv $(EXIT_OFF_BAD)/rtl/ame_sad_cost.sv
	! RTL="$$(ls $(EXIT_OFF_BAD)/rtl/*.sv)" EXIT_OFF_BUILD=$(EXIT_OFF_BAD)/build \
	    bench/run.sh timed,case=mixed_a > $(EXIT_OFF_BAD)/run.log 2>&1
	@grep -q "TIME MISS" $(EXIT_OFF_BAD)/build/*.log \
	    || { echo "exit-off-bench-fails: FAIL, the fault gave no TIME MISS"; exit 1; }
	@echo "exit-off-bench-fails: PASS, the bench failed on the bit obeyed at the full level alone"
