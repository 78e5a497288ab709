# Awka-AME

.DEFAULT_GOAL := help
PYTHON ?= python3

include flow/flow.mk
include flow/handoff.mk
-include tools/equiv.mk
-include scripts/checks.mk
-include flow/triage.mk
-include flow/pictures.mk
include eco/eco.mk
include grade/grade.mk
include lp/lp.mk
include compact/compact.mk
include bench/gate.mk
include bench/bench.mk
include bench/gate_compact.mk
include bench/loader.mk
include bench/status.mk
include power/power.mk

.PHONY: help cases model-test bench bench-four-state signoff-ci signoff ci

help:
	@echo "make cases        regenerate tests/cases from the model"
	@echo "make model-test   unit tests of the model"
	@echo "make bench        every testbench run in Verilator"
	@echo "make synth floorplan pdn scan place ir check-floorplan"
	@echo "make handoff      GDS, LEF, Liberty, netlist, SPEF, SDC and timing reports"
	@echo "make triage       setup and hold endpoints of the routed layout by unit and class"
	@echo "make ci           what CI runs"
	@echo "make eco-all      the release 1.1 ECO on the released layout, its views and checks"
	@echo "make grade-all    the 1.2 GHz grade (release 2.0): layout, views and own checks"
	@echo "make lp-all       the power recovery of the grade (release 2.1): layout, views and own checks"
	@echo "make gate-bench   the clock gate testbench of release 2.1"
	@echo "make signoff      every level built from clean and signed off side by side, with the 2.1 rebuild"

# Model and cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# Testbench
bench:
	tb/run.sh

bench-four-state:
	tb/run.sh --four-state

# CI
CI_OUT ?= build
SIGNOFF_OUT ?= build/signoff
CI_JOBS ?= 8
CI_CASES = $(CI_OUT)/cases
CI_LOGS = $(CI_OUT)/ci

# The patched copies of every release are made first, alone, and then three lanes run side by
# side, each step after the other within its lane: the flow of 1.0 and the benches of 1.1, 2.0 and
# 2.1 at 4 threads, the flow of 3.0 and its own benches at 8, and the sign-off bench runs of 1.0,
# 2.2 and 3.0 at 4. A lane stops at its first failure.
CI_FIRST = model-test-ci cases-check ci-sources
CI_LANES = base compact benches
CI_LANE_base = place check-placed check-placed-fails equiv equiv-fails signoff-early check-floorplan eco-ci grade-ci-bench \
               gate-bench
CI_LANE_compact = compact-ci loader-bench gate-compact-bench window-cost-check compact-status-bench-fails
CI_LANE_benches = signoff-ci lp-ci-bench compact-ci-bench
CI_THREADS_base = 4
CI_THREADS_compact = 8
CI_THREADS_benches = 4
CI_STEPS = $(CI_FIRST) $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

# Two failure demonstrations stay out of CI because make signoff runs the same targets on the same
# scripts and planted faults, and a check needs to be seen failing once. gate-bench-fails builds and
# runs the whole gate testbench again on three faulty copies of the 2.2 RTL, and make signoff runs
# it in lp-all. check-floorplan-fails runs on the 2.0 and 2.2 layouts in make signoff, with the same
# six faults from tests/cases/break_floorplan.py.

# Run step $(1) at $(2) threads into its own log, and append its verdict and time to $(3)
define ci_step
start=$$(date +%s); \
echo "ci: ==== $(1) started"; \
if $(MAKE) --no-print-directory $(1) NUM_CORES=$(2) CI_JOBS=$(2) > $(CI_LOGS)/$(1).log 2>&1; then result=passed; \
else result=FAILED; tail -30 $(CI_LOGS)/$(1).log | sed 's/^/$(1): /'; fi; \
seconds=$$(( $$(date +%s) - start )); \
printf '%-24s %-7s %5d s\n' $(1) $$result $$seconds >> $(3); \
echo "ci: ==== $(1) $$result in $$seconds s"; \
[ $$result = passed ]
endef

.PHONY: ci ci-sources

# The patched sources of 1.1, 2.0, 2.1, 2.2 and 3.0, which the lanes then only read
ci-sources:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory eco-cases grade-src lp21-src lp-src compact-src

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_OUT)/ci_times.txt
	@total=$$(date +%s); \
	for step in $(CI_FIRST); do \
	    $(call ci_step,$$step,8,$(CI_LOGS)/times_first.txt) || break; \
	done; \
	if [ $$(grep -c passed $(CI_LOGS)/times_first.txt) = $(words $(CI_FIRST)) ]; then \
	    $(foreach lane,$(CI_LANES),( for step in $(CI_LANE_$(lane)); do \
	        $(call ci_step,$$step,$(CI_THREADS_$(lane)),$(CI_LOGS)/times_$(lane).txt) || break; \
	    done ) & ) \
	    wait; \
	fi; \
	cat $(CI_LOGS)/times_*.txt > $(CI_OUT)/ci_times.txt; \
	echo "ci: summary"; \
	cat $(CI_OUT)/ci_times.txt; \
	echo "ci: total $$(( $$(date +%s) - total )) s"; \
	if grep -q FAILED $(CI_OUT)/ci_times.txt; then echo "ci: FAIL"; exit 1; fi; \
	if [ $$(wc -l < $(CI_OUT)/ci_times.txt) -ne $(words $(CI_STEPS)) ]; then echo "ci: FAIL, steps missing"; exit 1; fi; \
	echo "ci: PASS, $(words $(CI_STEPS)) steps"

.PHONY: model-test-ci cases-check signoff-early

# Demand the summary line of the unit tests with no failure
model-test-ci:
	@mkdir -p $(CI_OUT)
	@$(PYTHON) model/test_model.py | tee $(CI_OUT)/model_test.log
	@tail -n 1 $(CI_OUT)/model_test.log | grep -Eq '^[0-9]+ passed, 0 failed$$' \
	    || { echo "model-test: FAIL, no clean summary line"; exit 1; }

# Regenerate the cases elsewhere and compare them, file by file, with the committed ones
cases-check:
	@rm -rf $(CI_CASES)
	@mkdir -p $(CI_OUT)
	@echo "cases: regenerating into $(CI_CASES)"
	@$(PYTHON) model/gen_cases.py --out $(CI_CASES) > $(CI_OUT)/cases.log 2>&1 \
	    || { tail -20 $(CI_OUT)/cases.log; echo "cases: FAIL, the generator failed"; exit 1; }
	@grep -E '^writing|checks failed$$' $(CI_OUT)/cases.log
	@generated=$$(cd $(CI_CASES) && ls); \
	committed=$$(cd tests/cases && for folder in */; do ls $$folder*.hex > /dev/null 2>&1 && echo $${folder%/}; done); \
	if [ "$$(echo $$generated)" != "$$(echo $$committed)" ]; then \
	    echo "cases: FAIL, generated '$$(echo $$generated)' but tests/cases holds '$$(echo $$committed)'"; exit 1; \
	fi; \
	for case in $$generated; do \
	    diff -rq $(CI_CASES)/$$case tests/cases/$$case || { echo "cases: FAIL, $$case differs"; exit 1; }; \
	done; \
	echo "cases: $$(echo $$generated | wc -w) cases equal to tests/cases"

# Demand exit 0 and a last line of SIGNOFF PARTIAL or better from a sign-off run
define signoff_verdict
	@test "$$(cat $(1).status)" = 0 || { echo "sign-off: FAIL, exit $$(cat $(1).status)"; exit 1; }
	@tail -n 1 $(1).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' \
	    || { echo "sign-off: FAIL, the last line is no verdict of PARTIAL or better"; exit 1; }
endef

signoff-ci:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/ci.status
	@{ signoff run signoff/ame.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci -j $(CI_JOBS); \
	    echo $$? > $(SIGNOFF_OUT)/ci.status; } 2>&1 | tee $(SIGNOFF_OUT)/ci.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/ci)

signoff-early: $(AME_BUILD)/placed.def
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/early.status
	@{ signoff run signoff/ame.toml --early $(AME_BUILD)/placed.def --out $(SIGNOFF_OUT)/early -j $(CI_JOBS); \
	    echo $$? > $(SIGNOFF_OUT)/early.status; } 2>&1 | tee $(SIGNOFF_OUT)/early.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/early)

# Placed design: constraints, legality, supplies and endpoints
.PHONY: check-placed
check-placed: $(AME_BUILD)/placed.def
	LOAD_DB=$(AME_BUILD)/placed.odb $(PNR_RUN) flow/check_placed.tcl > $(AME_BUILD)/check_placed.log 2>&1 \
	    || (grep -E "^check:|Error|ERROR" $(AME_BUILD)/check_placed.log | tail -20; false)
	@grep "^check:" $(AME_BUILD)/check_placed.log

# Show the placed-design check failing on each kind of fault
BAD = $(AME_BUILD)/bad
.PHONY: check-placed-fails
check-placed-fails: $(AME_BUILD)/placed.def
	mkdir -p $(BAD)
	@echo "check-placed-fails: a constraint naming a missing port"
	{ echo "source constraints/ame_flow.sdc"; echo "set_load 4 [get_ports res_missing]"; } > $(BAD)/nomatch.sdc
	! SDC_FILE=$(BAD)/nomatch.sdc LOAD_DB=$(AME_BUILD)/placed.odb $(PNR_RUN) flow/check_placed.tcl > $(BAD)/nomatch.log 2>&1
	grep -q "matches nothing" $(BAD)/nomatch.log
	@echo "check-placed-fails: result outputs without output delay"
	grep -v "res_outputs$$" constraints/ame_func.sdc > $(BAD)/ame_func.sdc
	cp constraints/ame_flow.sdc $(BAD)/unconstrained.sdc
	! SDC_FILE=$(BAD)/unconstrained.sdc LOAD_DB=$(AME_BUILD)/placed.odb $(PNR_RUN) flow/check_placed.tcl > $(BAD)/unconstrained.log 2>&1
	grep -q "unconstrained endpoints" $(BAD)/unconstrained.log
	@echo "check-placed-fails: two memories overlapping"
	BAD_KIND=overlap BAD_FROM=$(AME_BUILD)/placed.odb BAD_TO=$(BAD)/overlap.odb $(PNR_RUN) tests/cases/break_placed.tcl > $(BAD)/overlap_make.log 2>&1
	! LOAD_DB=$(BAD)/overlap.odb $(PNR_RUN) flow/check_placed.tcl > $(BAD)/overlap.log 2>&1
	grep -q "DPL-" $(BAD)/overlap.log
	@echo "check-placed-fails: supply cut over a memory"
	BAD_KIND=supply BAD_FROM=$(AME_BUILD)/placed.odb BAD_TO=$(BAD)/supply.odb $(PNR_RUN) tests/cases/break_placed.tcl > $(BAD)/supply_make.log 2>&1
	! LOAD_DB=$(BAD)/supply.odb $(PNR_RUN) flow/check_placed.tcl > $(BAD)/supply.log 2>&1
	grep -q "PSM-" $(BAD)/supply.log
	@echo "check-placed-fails: all four faults caught"

# Digests of the 1.0 to 3.0 layouts and views. The committed file was written from the release
# builds of 1.1, 2.0, 2.1, 2.2 and 3.0, the rows of 3.0 again from its layout with the status
# crossing mended, and every rebuild must match it.
RELEASE_DIGESTS = views/release_digests.sha256
DIGEST_BAD = build/digests_bad
DIGEST_INPUTS = $(AME_BUILD)/final.gds $(AME_BUILD)/chains.txt $(ECO_BUILD)/final.gds $(ECO_BUILD)/scan_chains.txt
DIGEST_FOLDERS = --ame $(AME_BUILD) --eco $(ECO_BUILD) --grade $(GRADE_BUILD) --lp $(LP21_BUILD) --lp22 $(LP_BUILD) \
                 --compact $(COMPACT_BUILD)

.PHONY: release-digests release-digests-check release-digests-fails

release-digests: $(DIGEST_INPUTS)
	$(PYTHON) scripts/release_digests.py $(DIGEST_FOLDERS) --write $(RELEASE_DIGESTS)

release-digests-check: $(DIGEST_INPUTS)
	$(PYTHON) scripts/release_digests.py $(DIGEST_FOLDERS) --check $(RELEASE_DIGESTS)

# Rewrite only the rows of 3.0 from its build, for a new layout of 3.0
.PHONY: compact-digests
compact-digests:
	$(PYTHON) scripts/release_digests.py --compact $(COMPACT_BUILD) --release 3.0 --update $(RELEASE_DIGESTS)

# Compare a copy of the builds in which one line of the 1.0 DEF is changed, and fail unless the
# comparison names that file
release-digests-fails: $(DIGEST_INPUTS)
	rm -rf $(DIGEST_BAD)
	mkdir -p $(DIGEST_BAD)
	cp -rs $(abspath $(AME_BUILD)) $(DIGEST_BAD)/ame
	cp -rs $(abspath $(ECO_BUILD)) $(DIGEST_BAD)/eco
	cp -rs $(abspath $(GRADE_BUILD)) $(DIGEST_BAD)/ame_1200
	cp -rs $(abspath $(LP21_BUILD)) $(DIGEST_BAD)/ame_1200_lp_2_1
	cp -rs $(abspath $(LP_BUILD)) $(DIGEST_BAD)/ame_1200_lp
	cp -rs $(abspath $(COMPACT_BUILD)) $(DIGEST_BAD)/ame_compact
	rm $(DIGEST_BAD)/ame/final.def
	sed '0,/^DESIGN /s/^DESIGN .*/DESIGN ame_top_changed ;/' $(AME_BUILD)/final.def > $(DIGEST_BAD)/ame/final.def
	! $(PYTHON) scripts/release_digests.py --ame $(DIGEST_BAD)/ame --eco $(DIGEST_BAD)/eco --grade $(DIGEST_BAD)/ame_1200 \
	    --lp $(DIGEST_BAD)/ame_1200_lp_2_1 --lp22 $(DIGEST_BAD)/ame_1200_lp --compact $(DIGEST_BAD)/ame_compact \
	    --check $(RELEASE_DIGESTS) \
	    > $(DIGEST_BAD)/check.log
	@grep "digests: FAIL, 1.0 ame/final.def differs" $(DIGEST_BAD)/check.log \
	    || { echo "release-digests-fails: FAIL, the changed DEF was not reported"; exit 1; }
	@echo "release-digests-fails: PASS, the comparison failed on the changed DEF"

# Everything from a clean checkout to GDS, the whole sign-off of every level and the own checks.
# The parts run side by side as their inputs allow, each into its own log and status file.
SIGNOFF_LOGS = $(SIGNOFF_OUT)/make
SIGNOFF_PARTS_AT_ONCE ?= 6
SIGNOFF_LEVELS = ame ame_eco ame_1200 ame_1200_lp ame_compact
SIGNOFF_PARTS = sources build-ame layout-grade layout-lp layout-compact build-eco build-grade build-lp checks-lp build-lp21 \
                build-compact checks-compact digests \
                $(SIGNOFF_LEVELS:%=run-%)
SIGNOFF_CLEAN = $(AME_BUILD) $(ECO_BUILD) $(GRADE_BUILD) $(LP21_BUILD) $(LP_BUILD) $(COMPACT_BUILD) $(CHECK_BUILD) build/power \
                $(SIGNOFF_LOGS)

# Two sign-off runs at 5 cores each, beside one build part, fill the 15 cores. A run can hold a 6.5 GB
# proof beside four timing sessions of 2.4 GB each, so two runs stay under about 35 GB of the 48 GiB.
SIGNOFF_JOBS ?= 5

# The own checks of 2.2 that must pass; lp/lp.mk can name others
SIGNOFF_LP_CHECKS ?= lp-model-check lp-arrival

# The own checks of 3.0 beyond those of compact-all, with their failure demonstrations
SIGNOFF_COMPACT_CHECKS ?= compact-model-check compact-arrival loader-bench loader-bench-fails gate-compact-bench \
                          gate-compact-bench-fails window-cost-check window-cost-check-fails compact-power \
                          compact-status-bench-fails

# Each part runs its own steps one after the other, and stops at the first that fails
SIGNOFF_SUBMAKE = $(MAKE) -j1 -S --no-print-directory

.PHONY: signoff $(SIGNOFF_PARTS:%=signoff-%)

signoff:
	rm -rf $(SIGNOFF_CLEAN)
	+@mkdir -p $(SIGNOFF_LOGS); \
	echo "# written by make signoff: seconds since 1970 and memory in use in kB, every 30 s" > $(SIGNOFF_LOGS)/memory.txt; \
	while :; do \
	    echo "$$(date +%s) $$(awk '/^MemTotal:/ {total = $$2} /^MemAvailable:/ {free = $$2} END {print total - free}' /proc/meminfo)"; \
	    sleep 30; \
	done >> $(SIGNOFF_LOGS)/memory.txt & \
	sampler=$$!; \
	$(MAKE) -j $(SIGNOFF_PARTS_AT_ONCE) --no-print-directory $(SIGNOFF_PARTS:%=signoff-%); status=$$?; \
	kill $$sampler; \
	$(PYTHON) scripts/signoff_summary.py $(SIGNOFF_LOGS) $(SIGNOFF_PARTS) || status=1; \
	exit $$status

# Run part $(1) into its own log once the parts $(2) have passed, and record its verdict, start and
# end. A part always succeeds for make, so that the levels that don't need it go on.
define signoff_part
@mkdir -p $(SIGNOFF_LOGS); \
for need in $(2); do \
    verdict=; read verdict rest 2> /dev/null < $(SIGNOFF_LOGS)/$$need.status; \
    if [ "$$verdict" != passed ]; then \
        echo "skipped - - $$need" > $(SIGNOFF_LOGS)/$(1).status; \
        echo "signoff: $(1) skipped, because $$need did not pass"; exit 0; \
    fi; \
done; \
echo "signoff: $(1) started at $$(date +%H:%M), log in $(SIGNOFF_LOGS)/$(1).log"; \
start=$$(date +%s); \
( $(3) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; status=$$?; \
if [ $$status = 0 ]; then verdict=passed; else verdict=failed; fi; \
echo "$$verdict $$start $$(date +%s) $$status" > $(SIGNOFF_LOGS)/$(1).status; \
echo "signoff: $(1) $$verdict after $$(( ($$(date +%s) - start) / 60 )) min"
endef

# Patched copies of the source for 1.1, 2.0, 2.1, 2.2 and 3.0
signoff-sources:
	+$(call signoff_part,sources,,$(SIGNOFF_SUBMAKE) ci-sources)

# Release 1.0: layout, pictures, views and own checks
signoff-build-ame:
	+$(call signoff_part,build-ame,,$(SIGNOFF_SUBMAKE) gds pictures && $(SIGNOFF_SUBMAKE) handoff \
	    && $(SIGNOFF_SUBMAKE) check-placed check-floorplan equiv check-scan check-reset-x check-insertion check-vt)

# Layouts of 2.0 and 2.2 beside that of 1.0. Their -all targets later find them made.
signoff-layout-grade: signoff-sources
	+$(call signoff_part,layout-grade,sources,$(GRADE_MAKE) -j1 -S gds)

signoff-layout-lp: signoff-sources
	+$(call signoff_part,layout-lp,sources,$(LP_MAKE) -j1 -S gds)

signoff-layout-compact: signoff-sources
	+$(call signoff_part,layout-compact,sources,$(COMPACT_MAKE) -j1 -S gds)

# Every make that reads the patched 1.1 copy rewrites that copy's input record, and two at once can
# clobber it, so the parts that read it run one after the other: 1.1, 2.0, 2.2, its checks, 2.1.
# 1.1 starts from the 1.0 layout, and 2.2 measures 2.0's power and arrivals in its own checks.
signoff-build-eco: signoff-build-ame signoff-sources
	+$(call signoff_part,build-eco,build-ame sources,$(SIGNOFF_SUBMAKE) eco-all)

signoff-build-grade: signoff-layout-grade signoff-build-eco
	+$(call signoff_part,build-grade,layout-grade,$(SIGNOFF_SUBMAKE) grade-all)

signoff-build-lp: signoff-layout-lp signoff-build-grade
	+$(call signoff_part,build-lp,layout-lp build-grade,$(SIGNOFF_SUBMAKE) lp-all)

signoff-checks-lp: signoff-build-lp signoff-build-ame
	+$(call signoff_part,checks-lp,build-lp build-ame,$(SIGNOFF_SUBMAKE) -k $(SIGNOFF_LP_CHECKS))

signoff-build-lp21: signoff-sources signoff-checks-lp
	+$(call signoff_part,build-lp21,sources,$(SIGNOFF_SUBMAKE) lp21-all)

# Release 3.0 after the 2.1 rebuild, which ends the parts that read the 1.1 copy, and its own
# checks once 1.0's and 2.2's views stand, since the arrivals and the window-to-cost times are held
# to theirs
signoff-build-compact: signoff-layout-compact signoff-build-lp21
	+$(call signoff_part,build-compact,layout-compact,$(SIGNOFF_SUBMAKE) compact-all)

signoff-checks-compact: signoff-build-compact signoff-build-ame signoff-build-lp
	+$(call signoff_part,checks-compact,build-compact build-ame build-lp,$(SIGNOFF_SUBMAKE) -k $(SIGNOFF_COMPACT_CHECKS))

# The rebuilt 1.0 to 3.0 against their recorded digests, and the comparison failing once.
# It needs 1.0 and 1.1 whole, because make would build their files again, and reads those of 2.0,
# 2.1, 2.2 and 3.0 as they are, so that a missing one fails the comparison.
signoff-digests: signoff-build-ame signoff-build-eco signoff-build-grade signoff-build-lp21 signoff-build-lp \
                 signoff-build-compact
	+$(call signoff_part,digests,build-ame build-eco,$(SIGNOFF_SUBMAKE) -k release-digests-check release-digests-fails)

# The sign-off runs, two at a time in two lanes: 1.0 then 2.0, and 1.1 then 2.2. Each run plans its
# memory as if it had the machine alone, so a third beside them could run it out of memory.
# Every level's [frozen] start is the 1.0 layout.
signoff_needs_ame = build-ame
signoff_needs_ame_eco = build-eco build-ame
signoff_needs_ame_1200 = build-grade build-ame
signoff_needs_ame_1200_lp = build-lp build-ame
signoff_needs_ame_compact = build-compact

signoff-run-ame: signoff-build-ame
signoff-run-ame_eco: signoff-build-eco
signoff-run-ame_1200: signoff-build-grade signoff-run-ame
signoff-run-ame_1200_lp: signoff-checks-lp signoff-run-ame_eco
signoff-run-ame_compact: signoff-checks-compact signoff-run-ame_1200

# A run passes on exit 0 with a last line of SIGNOFF PASS
$(SIGNOFF_LEVELS:%=signoff-run-%): signoff-run-%:
	$(call signoff_part,run-$*,$(signoff_needs_$*),signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$* -j $(SIGNOFF_JOBS) \
	    && tail -n 1 $(SIGNOFF_LOGS)/run-$*.log | grep -q "^SIGNOFF PASS ")
