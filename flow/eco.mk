# Awka-AME ECO stage

ECO_INPUT ?= $(AME_BUILD)/route.odb
ECO_OUTPUT ?= $(AME_BUILD)/eco
export ECO_OUTPUT

.PHONY: eco eco-trial-layout

eco: $(ECO_OUTPUT).gds

$(eval $(call stage_inputs,eco,$(ECO_INPUT) flow/eco.tcl $(REPORT_FILES) $(LOAD_FILES),\
    $(LOAD_SETTINGS) $(REPAIR_SETTINGS) FILL_CELLS TAP_CELL_NAME ECO_INPUT ECO_OUTPUT $(if $(ECO_RECOVER_POWER),ECO_RECOVER_POWER ECO_RECOVER_MARGIN)))

# Timing repair on the extracted layout, and a new route of what it changed
$(ECO_OUTPUT).def: $(AME_BUILD)/eco.inputs
	LOAD_DB=$(ECO_INPUT) ECO_RECOVER_POWER=$(ECO_RECOVER_POWER) ECO_RECOVER_MARGIN=$(ECO_RECOVER_MARGIN) $(PNR_RUN) flow/eco.tcl > $(AME_BUILD)/eco.log 2>&1 \
	    || (tail -20 $(AME_BUILD)/eco.log; false)
	@grep -E "^eco(_before)?: |DRT-9903" $(AME_BUILD)/eco.log | grep -v -E "^eco: (reg_)?clk "

# Area recovery on the routed layout where the settings ask for it, ahead of the hold stages, so
# that they mend any hold that it takes below the margin as sign-off times the ports
ifneq ($(ECO_RECOVER_AREA),)
$(eval $(call stage_inputs,area,$(AME_BUILD)/route.def flow/eco.tcl $(REPORT_FILES) $(LOAD_FILES),\
    $(LOAD_SETTINGS) $(REPAIR_SETTINGS) FILL_CELLS TAP_CELL_NAME ECO_RECOVER_AREA ECO_RECOVER_MARGIN \
    $(if $(ECO_RECOVER_AREA_FLOOR),ECO_RECOVER_AREA_FLOOR)))

$(AME_BUILD)/area.def: $(AME_BUILD)/area.inputs
	mkdir -p $(AME_BUILD)/area
	LOAD_DB=$(AME_BUILD)/route.odb ECO_OUTPUT=$(AME_BUILD)/area RESULTS_DIR=$(AME_BUILD)/area \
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
