# Release 1.1: the metal-only ECO on the 1.0 layout

ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch eco/cases.patch)
ECO_BASE_FILES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.sh tb/models/* model/*.py tests/cases/*.py tests/cases/*.tcl \
                   tests/cases/*.v tests/cases/*.rst tests/cases/*/*.hex design.json))


# Layers that the patch may use. Every other metal and via layer stays as released.
ECO_BOTTOM_LAYER ?= M2
ECO_TOP_LAYER ?= M5
export ECO_BOTTOM_LAYER ECO_TOP_LAYER

.PHONY: eco-src eco-cases eco-synth eco-bench

eco-src: $(ECO_SRC)/applied
eco-cases: $(ECO_SRC)/cases.done
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD):
	mkdir -p $@

# The patched copy is made again only when a released file or a patch changes in content
$(ECO_BUILD)/src.inputs: FORCE $(ECO_BASE_FILES) $(ECO_PATCHES) | $(ECO_BUILD)
	@sha256sum $(ECO_BASE_FILES) $(ECO_PATCHES) > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; echo "eco: sources changed"; fi

# Copy the released RTL, model, testbench and cases, then apply the patches in order
$(ECO_SRC)/applied: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 -s -N -d $(ECO_SRC) < $$patch || { echo "eco: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco: FAIL, rejected hunks"; exit 1; fi
	touch $@

# Regenerate every case from the patched model, in the patched copy
$(ECO_SRC)/cases.done: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py > ../cases.log 2>&1 || { tail -20 ../cases.log; echo "eco: FAIL, case generator"; exit 1; }
	@grep -E 'checks failed$$' $(ECO_BUILD)/cases.log
	touch $@

# Testbench runs of the patched design
eco-bench: $(ECO_SRC)/cases.done
	$(ECO_SRC)/tb/run.sh

# Synthesis of the patched RTL, the reference for the equivalence of the ECO layout. It reruns
# when the released RTL, its patch or the synthesis inputs change, not the bench or the model.
$(ECO_BUILD)/synth.inputs: FORCE $(AME_RTL) eco/rtl.patch $(SYNTH_SCRIPT) $(SDC_SOURCES) | $(ECO_BUILD)
	@(sha256sum $(AME_RTL) eco/rtl.patch $(SYNTH_SCRIPT) $(SDC_SOURCES); \
	    $(foreach name,DESIGN_NAME SLOW_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS NUM_CORES DONT_USE_CELLS SDC_FILE,\
	    echo '$(name)=$($(name))';)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: synth inputs changed"; fi

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.inputs | $(ECO_SRC)/applied
	$(SYNTH_RUN) $(ECO_BUILD) $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) > $(ECO_BUILD)/synth.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/synth.log; false)
	@grep -E "FLOW-040|^cells|^area" $(ECO_BUILD)/synth.log

# Layout stages of the ECO. Each reruns only when the content of its inputs changes.
define eco_inputs
$(ECO_BUILD)/$(1).inputs: FORCE $(2) | $(ECO_BUILD)
	@(sha256sum $(2); $(foreach name,$(3),echo '$(name)=$($(name))';)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: $(1) inputs changed"; fi
endef

.PHONY: eco-edit

eco-edit: $(ECO_BUILD)/edit.def

# A new flop joins a leaf whose flops have this much hold at FF, so that its load costs no miss
ECO_LEAF_HOLD_PS ?= 10
export ECO_LEAF_HOLD_PS

$(eval $(call eco_inputs,edit,$(AME_BUILD)/final.odb $(AME_BUILD)/final.spef eco/edit.tcl constraints/ame_func.sdc,\
    TECH_LEF SC_LEF ADDITIONAL_LEFS FAST_LIB_FILES NUM_CORES TAP_CELL_NAME FILL_CELLS ECO_TOP_LAYER ECO_LEAF_HOLD_PS))

# The netlist change on the spare cells, on the released routed database
$(ECO_BUILD)/edit.def: $(ECO_BUILD)/edit.inputs
	LOAD_DB=$(AME_BUILD)/final.odb ECO_EDIT_SPEF=$(AME_BUILD)/final.spef ECO_EDIT_SDC=constraints/ame_func.sdc \
	    ECO_EDIT_OUTPUT=$(ECO_BUILD)/edit \
	    $(PNR_RUN) eco/edit.tcl > $(ECO_BUILD)/edit.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/edit.log; false)
	@grep -E "^eco: " $(ECO_BUILD)/edit.log
	@cat $(ECO_BUILD)/edit.spares.rpt

.PHONY: eco-route
eco-route: $(ECO_BUILD)/route.def

$(eval $(call eco_inputs,route,$(ECO_BUILD)/edit.def eco/route.tcl,TECH_LEF SC_LEF ADDITIONAL_LEFS NUM_CORES \
    ECO_BOTTOM_LAYER ECO_TOP_LAYER))

# Route the changed nets in a scratch session from the DEF, with every other net held
$(ECO_BUILD)/route.def: $(ECO_BUILD)/route.inputs
	ECO_ROUTE_INPUT=$(ECO_BUILD)/edit.def ECO_ROUTE_NETS=$(ECO_BUILD)/edit.nets ECO_ROUTE_OUTPUT=$(ECO_BUILD)/route \
	    $(PNR_RUN) eco/route.tcl > $(ECO_BUILD)/route.log 2>&1 || (tail -20 $(ECO_BUILD)/route.log; false)
	@grep -E "^eco(_net)?: |DRT-9903|\[INFO DRT-0199\]" $(ECO_BUILD)/route.log

.PHONY: eco-layout
eco-layout: $(ECO_BUILD)/final.gds

$(eval $(call eco_inputs,finish,$(ECO_BUILD)/edit.def $(ECO_BUILD)/route.def eco/splice_def.py eco/finish.tcl,\
    TECH_LEF SC_LEF ADDITIONAL_LEFS TAP_CELL_NAME FILL_CELLS))

# Splice the routed patch into the edited DEF, and write the database and netlist
$(ECO_BUILD)/final.def: $(ECO_BUILD)/finish.inputs
	$(PYTHON) eco/splice_def.py $(ECO_BUILD)/edit.def $(ECO_BUILD)/route.def $(ECO_BUILD)/edit.nets $@
	ECO_FINISH_DEF=$@ ECO_FINISH_OUTPUT=$(ECO_BUILD)/final $(PNR_RUN) eco/finish.tcl > $(ECO_BUILD)/finish.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/finish.log; false)
	@grep -E "^eco: " $(ECO_BUILD)/finish.log

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.def ;

$(eval $(call eco_inputs,gds,$(ECO_BUILD)/final.def flow/merge_gds.py,\
    TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_TECH_FILE))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.inputs
	$(PYTHON) flow/merge_gds.py $(ECO_BUILD)/final.def $@ > $(ECO_BUILD)/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/gds.log; false)
	@tail -3 $(ECO_BUILD)/gds.log

# Chain record of the ECO layout, traced from each scan input through the routed netlist
$(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/final.def $(AME_BUILD)/scan_chains.txt scripts/chain_record.py
	$(PYTHON) scripts/chain_record.py $(ECO_BUILD)/final.v $(AME_BUILD)/scan_chains.txt $@ --stages $(ECO_BUILD)/edit.stages

# The project's own checks on the ECO layout, as on the released one
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_CHECK_VARS = AME_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" CHECK_BUILD=$(ECO_CHECKS) \
                 SCAN_DB=$(ECO_BUILD)/final.odb SCAN_STAGE=final SCAN_RECORD=$(ECO_BUILD)/scan_chains.txt \
                 RESET_X_NETLIST=$(ECO_BUILD)/final.v INSERTION_DEF=$(ECO_BUILD)/final.def \
                 INSERTION_SPEF=$(ECO_BUILD)/handoff/ame_top.spef LATEST_DEF=$(ECO_BUILD)/final.def

# Hand-off views of the ECO layout, built by the same rules as those of 1.0
ECO_HANDOFF_VARS = HANDOFF_LAYOUT=$(ECO_BUILD) HANDOFF_DIR=$(ECO_BUILD)/handoff

.PHONY: eco-checks eco-handoff eco-spef
eco-handoff: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco-spef: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory $(ECO_BUILD)/handoff/ame_top.spef $(ECO_HANDOFF_VARS)

eco-checks: $(ECO_BUILD)/final.gds $(ECO_BUILD)/scan_chains.txt eco-spef
	$(MAKE) --no-print-directory check-scan check-reset-x check-insertion check-vt $(ECO_CHECK_VARS)

# Timing of the touched paths, before and after, by corner and mode
ECO_TIMING_RUNS = ss_func ss_shift ff_func ff_shift

.PHONY: eco-timing
eco-timing: $(ECO_BUILD)/timing.txt

$(ECO_BUILD)/timing.txt: eco-spef $(AME_BUILD)/handoff/ame_top.spef eco/timing.tcl flow/handoff_load.tcl
	@rm -f $(ECO_BUILD)/timing_*.txt
	@for run in $(ECO_TIMING_RUNS); do \
	    view=$${run%_*}; mode=$${run#*_}; \
	    for release in 1.0 1.1; do \
	        if [ $$release = 1.0 ]; then layout=$(AME_BUILD); else layout=$(ECO_BUILD); fi; \
	        corner=$$( [ $$view = ss ] && echo slow || echo fast ); \
	        HANDOFF_CORNER=$$corner HANDOFF_VIEW="$$release $$(echo $$view | tr a-z A-Z)" HANDOFF_MODE=$$mode \
	        HANDOFF_SDC=constraints/ame_$$mode.sdc HANDOFF_NETLIST=$$layout/final.v HANDOFF_SPEF=$$layout/handoff/ame_top.spef \
	        ECO_STAGES=$(ECO_BUILD)/edit.stages ECO_TIMING_REPORT=$(ECO_BUILD)/timing_$${release}_$$run.txt \
	            $(PNR_RUN) eco/timing.tcl > $(ECO_BUILD)/timing_$${release}_$$run.log 2>&1 & \
	    done; \
	done; wait
	@cat $(ECO_BUILD)/timing_1.0_*.txt $(ECO_BUILD)/timing_1.1_*.txt > $@
	@cat $@

# Commit the views of release 1.1 beside those of 1.0
.PHONY: eco-handoff-views eco-equiv eco-all
eco-handoff-views: eco-handoff
	$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF_VARS) VIEWS_DIR=views/1.1

# Prove the routed ECO netlist equal to the patched RTL
eco-equiv: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory equiv-netlist EQUIV_NETLIST=$(ECO_BUILD)/final.v EQUIV_DIR=$(ECO_BUILD)/equiv \
	    EQUIV_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))"

# Everything of the ECO that sign-off reads, from the released layout
eco-all:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory eco-cases eco-synth eco-layout
	$(MAKE) --no-print-directory eco-handoff
	$(MAKE) --no-print-directory eco-checks eco-equiv

# CI: apply the patches, regenerate the patched cases, and run the ECO's bench under sign-off
.PHONY: eco-ci
eco-ci:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory eco-cases
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/eco_ci.status
	@{ signoff run signoff/ame_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco_ci -j $(CI_JOBS); \
	    echo $$? > $(SIGNOFF_OUT)/eco_ci.status; } 2>&1 | tee $(SIGNOFF_OUT)/eco_ci.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/eco_ci)

# Show the checks of the new stages failing: a record that names a spare stage the netlist
# lacks, and the stages traced through the 1.0 netlist, which has none of them
.PHONY: eco-checks-fails
eco-checks-fails: $(ECO_BUILD)/scan_chains.txt
	@mkdir -p $(ECO_CHECKS)
	sed 's/spare_03_flop0/spare_05_flop0/' $(ECO_BUILD)/scan_chains.txt > $(ECO_CHECKS)/bad_chains.txt
	! scripts/scan_check.sh $(ECO_CHECKS)/final.v $(ECO_CHECKS)/bad_chains.txt $(ECO_CHECKS) $(ECO_CHECKS)/bad_scan.log \
	    > $(ECO_CHECKS)/bad_scan.out
	@grep "FAIL, the record names spare_05_flop0, whose clock is .CLK(spare_05_tie)" $(ECO_CHECKS)/bad_scan.out \
	    || { echo "eco-checks-fails: FAIL, the missing stage was not reported"; exit 1; }
	! $(PYTHON) scripts/chain_record.py $(AME_BUILD)/final.v $(AME_BUILD)/scan_chains.txt \
	    $(ECO_CHECKS)/released_chains.txt --stages $(ECO_BUILD)/edit.stages > $(ECO_CHECKS)/released_chains.log 2>&1
	@grep "FAIL" $(ECO_CHECKS)/released_chains.log \
	    || { echo "eco-checks-fails: FAIL, the 1.0 netlist passed for one with the new stages"; exit 1; }
	$(MAKE) --no-print-directory check-scan-fails $(ECO_CHECK_VARS)
	@echo "eco-checks-fails: PASS, every check failed on its bad input"

# Pictures: the patch on the layout, for the record, and the whole 1.1 layout for the README
.PHONY: eco-picture eco-readme-picture
eco-picture: $(ECO_BUILD)/final.def eco/patch_picture.py
	$(PYTHON) eco/patch_picture.py $(ECO_BUILD)/final.def $(ECO_BUILD)/edit.nets $(ECO_BUILD)/edit.spares.rpt \
	    runs/eco_1_1.png --lef $(SC_LEF) $(ADDITIONAL_LEFS)

eco-readme-picture: $(ECO_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_PNG=$(abspath runs/layout_1_1.png) PICTURE_RESOLUTION=0.47 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit flow/picture.tcl > $(ECO_BUILD)/readme_picture.log 2>&1 || (tail -20 $(ECO_BUILD)/readme_picture.log; false)
