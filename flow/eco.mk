# Awka-AME ECO stage

ECO_INPUT ?= $(AME_BUILD)/route.odb
ECO_OUTPUT ?= $(AME_BUILD)/eco
export ECO_OUTPUT

# Where a release asks for it, each post-route stage times its input on parasitics extracted from
# its DEF as sign-off extracts them, by the script of the hand-off views, in place of the router's
# own extraction. The router's extractor splits every wire into pieces of 50 ohms at most and
# reads other capacitance than sign-off's on the long clock trunks, which put the gated write
# clock of a register file 3.8 ps apart at FF.
ifneq ($(ECO_SIGNOFF_PARASITICS),)
eco_extract_files = flow/handoff_extract.tcl
eco_extract = HANDOFF_DEF=$(1) HANDOFF_SPEF=$(2) $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/handoff_extract.tcl \
    > $(2:.spef=.log) 2>&1 || (tail -20 $(2:.spef=.log); false)
eco_parasitics = ECO_PARASITICS=$(1)
endif

.PHONY: eco eco-trial-layout

eco: $(ECO_OUTPUT).gds

$(eval $(call stage_inputs,eco,$(ECO_INPUT) flow/eco.tcl $(eco_extract_files) $(REPORT_FILES) $(LOAD_FILES),\
    $(LOAD_SETTINGS) $(REPAIR_SETTINGS) FILL_CELLS TAP_CELL_NAME ECO_INPUT ECO_OUTPUT $(if $(ECO_RECOVER_POWER),ECO_RECOVER_POWER ECO_RECOVER_MARGIN) \
    $(if $(ECO_SIGNOFF_PARASITICS),ECO_SIGNOFF_PARASITICS)))

# Timing repair on the extracted layout, and a new route of what it changed
$(ECO_OUTPUT).def: $(AME_BUILD)/eco.inputs
	$(call eco_extract,$(ECO_INPUT:.odb=.def),$(AME_BUILD)/eco_parasitics.spef)
	LOAD_DB=$(ECO_INPUT) $(call eco_parasitics,$(AME_BUILD)/eco_parasitics.spef) ECO_RECOVER_POWER=$(ECO_RECOVER_POWER) ECO_RECOVER_MARGIN=$(ECO_RECOVER_MARGIN) $(PNR_RUN) flow/eco.tcl > $(AME_BUILD)/eco.log 2>&1 \
	    || (tail -20 $(AME_BUILD)/eco.log; false)
	@grep -E "^eco(_before)?: |DRT-9903" $(AME_BUILD)/eco.log | grep -v -E "^eco: (reg_)?clk "

# Area recovery on the routed layout where the settings ask for it, ahead of the hold stages, so
# that they mend any hold that it takes below the margin as sign-off times the ports
ifneq ($(ECO_RECOVER_AREA),)
$(eval $(call stage_inputs,area,$(AME_BUILD)/route.def flow/eco.tcl $(eco_extract_files) $(REPORT_FILES) $(LOAD_FILES),\
    $(LOAD_SETTINGS) $(REPAIR_SETTINGS) FILL_CELLS TAP_CELL_NAME ECO_RECOVER_AREA ECO_RECOVER_MARGIN \
    $(if $(ECO_RECOVER_AREA_FLOOR),ECO_RECOVER_AREA_FLOOR) $(if $(ECO_SIGNOFF_PARASITICS),ECO_SIGNOFF_PARASITICS)))

$(AME_BUILD)/area.def: $(AME_BUILD)/area.inputs
	mkdir -p $(AME_BUILD)/area
	$(call eco_extract,$(AME_BUILD)/route.def,$(AME_BUILD)/area/parasitics.spef)
	LOAD_DB=$(AME_BUILD)/route.odb $(call eco_parasitics,$(AME_BUILD)/area/parasitics.spef) ECO_OUTPUT=$(AME_BUILD)/area RESULTS_DIR=$(AME_BUILD)/area \
	    ECO_RECOVER_AREA=$(ECO_RECOVER_AREA) ECO_RECOVER_MARGIN=$(ECO_RECOVER_MARGIN) \
	    $(if $(ECO_RECOVER_AREA_FLOOR),ECO_RECOVER_AREA_FLOOR=$(ECO_RECOVER_AREA_FLOOR)) $(PNR_RUN) flow/eco.tcl \
	    > $(AME_BUILD)/area.log 2>&1 || (tail -20 $(AME_BUILD)/area.log; false)
	@grep -E "^eco(_before)?: |DRT-9903" $(AME_BUILD)/area.log | grep -v -E "^eco: (reg_)?clk " | sed 's/^eco/area/'

$(AME_BUILD)/area.odb: $(AME_BUILD)/area.def ;
.PRECIOUS: $(AME_BUILD)/area.def $(AME_BUILD)/area.odb
endif

# GDS of the new layout, unless the flow's gds rule writes it
ifneq ($(ECO_OUTPUT),$(AME_BUILD)/final)
$(eval $(call stage_inputs,eco_gds,$(ECO_OUTPUT).def flow/merge_gds.py,\
    TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_TECH_FILE))
$(ECO_OUTPUT).gds: $(AME_BUILD)/eco_gds.inputs
	$(PYTHON) flow/merge_gds.py $(ECO_OUTPUT).def $@ > $(AME_BUILD)/eco_gds.log 2>&1 || (tail -20 $(AME_BUILD)/eco_gds.log; false)
	@tail -3 $(AME_BUILD)/eco_gds.log
endif

# A layout that misses hold, for trying the stage: the groute and route stages on a copy of
# cts.odb in AME_BUILD, without the hold repair on the global routes in either mode
eco-trial-layout:
	LOAD_DB=$(AME_BUILD)/cts.odb GROUTE_HOLD_REPAIR=0 $(PNR_RUN) flow/groute.tcl > $(AME_BUILD)/groute.log 2>&1 \
	    || (tail -20 $(AME_BUILD)/groute.log; false)
	@grep -E "^groute(_before_repair)?: [a-z0-9]+ |GRT-0096|Total " $(AME_BUILD)/groute.log
	LOAD_DB=$(AME_BUILD)/groute.odb $(PNR_RUN) flow/route.tcl > $(AME_BUILD)/route.log 2>&1 || (tail -20 $(AME_BUILD)/route.log; false)
	@grep -E "^route: [a-z0-9]+ |DRT-9903" $(AME_BUILD)/route.log

# Hold slack of every end at FF in both modes, as the post-route stages read it (the router's timer
# on the parasitics that the stages time on) and as sign-off reads it (OpenROAD's timer on
# parasitics extracted as sign-off extracts them), and the hold stages' margin held to the worst
# difference and an allowance. Where the stages time on sign-off's extraction, the final layout is
# timed on that extraction in both timers, because a stage that repaired writes its own report's
# parasitics, which no stage reads.
HOLD_MARGIN_DIR = $(AME_BUILD)/hold_margin
HOLD_MARGIN_SPEF ?= $(HOLD_MARGIN_DIR)/signoff_rules.spef
HOLD_MARGIN_FLOW_SPEF = $(if $(ECO_SIGNOFF_PARASITICS),$(HOLD_MARGIN_SPEF),$(ECO_OUTPUT).spef)
HOLD_MARGIN_ALLOWANCE ?= 1.0
HOLD_MARGIN_THREADS ?= 4
HOLD_MARGIN_MODES = func:$(CONSTRAINTS_DIR)/ame_func.sdc shift:$(SHIFT_SDC_FILE)
hold_margin_env = HANDOFF_CORNER=fast HANDOFF_NETLIST=$(ECO_OUTPUT).v NUM_CORES=$(HOLD_MARGIN_THREADS)
hold_margin_runs = $(foreach mode,$(HOLD_MARGIN_MODES),--run $(word 1,$(subst :, ,$(mode))) \
    $(HOLD_MARGIN_DIR)/flow_$(word 1,$(subst :, ,$(mode))).tsv $(HOLD_MARGIN_DIR)/signoff_$(word 1,$(subst :, ,$(mode))).tsv)

.PHONY: hold-margin-check hold-margin-check-fails
hold-margin-check: $(ECO_OUTPUT).def
	@mkdir -p $(HOLD_MARGIN_DIR)
	@rm -f $(HOLD_MARGIN_DIR)/*.tsv $(HOLD_MARGIN_DIR)/report.txt
	@if [ "$(HOLD_MARGIN_SPEF)" = "$(HOLD_MARGIN_DIR)/signoff_rules.spef" ]; then \
	    echo "hold_margin: extracting $(ECO_OUTPUT).def as sign-off does"; \
	    HANDOFF_DEF=$(ECO_OUTPUT).def HANDOFF_SPEF=$(HOLD_MARGIN_SPEF) $(OPENROAD) -no_splash -threads $(HOLD_MARGIN_THREADS) \
	        -exit flow/handoff_extract.tcl > $(HOLD_MARGIN_DIR)/extract.log 2>&1 || { tail -5 $(HOLD_MARGIN_DIR)/extract.log; exit 1; }; \
	fi
	@for run in $(HOLD_MARGIN_MODES); do \
	    mode=$${run%%:*}; sdc=$${run#*:}; \
	    echo "hold_margin: timing mode $$mode at FF in the flow's timer and in sign-off's"; \
	    $(hold_margin_env) HANDOFF_SDC=$$sdc HANDOFF_SPEF=$(HOLD_MARGIN_FLOW_SPEF) HANDOFF_TIMER_SETTINGS="$(FLOW_TIMER_SETTINGS)" \
	        HOLD_SLACKS=$(HOLD_MARGIN_DIR)/flow_$$mode.tsv $(PNR_RUN) flow/hold_slacks.tcl > $(HOLD_MARGIN_DIR)/flow_$$mode.log 2>&1 \
	        || { tail -5 $(HOLD_MARGIN_DIR)/flow_$$mode.log; exit 1; }; \
	    $(hold_margin_env) HANDOFF_SDC=$$sdc HANDOFF_SPEF=$(HOLD_MARGIN_SPEF) HOLD_SLACKS=$(HOLD_MARGIN_DIR)/signoff_$$mode.tsv \
	        $(OPENROAD) -no_splash -threads $(HOLD_MARGIN_THREADS) -exit flow/hold_slacks.tcl > $(HOLD_MARGIN_DIR)/signoff_$$mode.log 2>&1 \
	        || { tail -5 $(HOLD_MARGIN_DIR)/signoff_$$mode.log; exit 1; }; \
	done
	@$(PYTHON) scripts/hold_margin.py $(hold_margin_runs) --margin $(or $(HOLD_STAGE_MARGIN),$(HOLD_SLACK_MARGIN)) \
	    --allowance $(HOLD_MARGIN_ALLOWANCE) > $(HOLD_MARGIN_DIR)/report.txt 2>&1; status=$$?; cat $(HOLD_MARGIN_DIR)/report.txt; exit $$status

# Scale the capacitance of a memory's clock tap net in a copy of sign-off's parasitics, and fail
# unless the check then fails at that memory
hold-margin-check-fails: $(ECO_OUTPUT).def
	test -f $(HOLD_MARGIN_DIR)/flow_func.tsv -a -f $(HOLD_MARGIN_SPEF) || { echo "hold-margin-check-fails: FAIL, run hold-margin-check first"; exit 1; }
	$(PYTHON) tests/cases/break_spef.py $(HOLD_MARGIN_SPEF) u_quarter_bank1_u_macro_clock_tap_net 400 $(HOLD_MARGIN_DIR)/broken.spef
	$(hold_margin_env) HANDOFF_SDC=$(CONSTRAINTS_DIR)/ame_func.sdc HANDOFF_SPEF=$(HOLD_MARGIN_DIR)/broken.spef \
	    HOLD_SLACKS=$(HOLD_MARGIN_DIR)/broken_func.tsv $(OPENROAD) -no_splash -threads $(HOLD_MARGIN_THREADS) \
	    -exit flow/hold_slacks.tcl > $(HOLD_MARGIN_DIR)/broken_func.log 2>&1
	! $(PYTHON) scripts/hold_margin.py --run func $(HOLD_MARGIN_DIR)/flow_func.tsv $(HOLD_MARGIN_DIR)/broken_func.tsv \
	    --margin $(or $(HOLD_STAGE_MARGIN),$(HOLD_SLACK_MARGIN)) --allowance $(HOLD_MARGIN_ALLOWANCE) > $(HOLD_MARGIN_DIR)/broken.txt 2>&1
	@grep -q "u_quarter_bank1.u_macro/" $(HOLD_MARGIN_DIR)/broken.txt && grep -q "hold_margin: FAIL" $(HOLD_MARGIN_DIR)/broken.txt \
	    || { echo "hold-margin-check-fails: FAIL, the scaled net was not reported"; cat $(HOLD_MARGIN_DIR)/broken.txt; exit 1; }
	! $(PYTHON) scripts/hold_margin.py --run func $(HOLD_MARGIN_DIR)/missing.tsv $(HOLD_MARGIN_DIR)/broken_func.tsv \
	    --margin 6 --allowance 1 > $(HOLD_MARGIN_DIR)/missing.txt 2>&1
	@grep -q "hold_margin: FAIL, cannot read" $(HOLD_MARGIN_DIR)/missing.txt \
	    || { echo "hold-margin-check-fails: FAIL, a missing file was not reported"; exit 1; }
	@grep "u_quarter_bank1\|FAIL" $(HOLD_MARGIN_DIR)/broken.txt | head -4
	@echo "hold-margin-check-fails: PASS, the check failed on the scaled net and on a missing file"
