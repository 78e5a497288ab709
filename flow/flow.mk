# Awka-AME flow

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
include flow/config.mk
include tools/tools.mk

# Settings of another grade of the design, over those of release 1.0
ifneq ($(FLOW_SETTINGS),)
include $(FLOW_SETTINGS)
endif

AME_RTL ?= $(sort $(wildcard rtl/*.sv))
AME_BUILD ?= build/ame
export RESULTS_DIR = $(AME_BUILD)

.PHONY: synth floorplan pdn scan place ir cts groute route gds pictures check-floorplan check-floorplan-fails hold-census FORCE

synth: $(AME_BUILD)/synth.v
floorplan: $(AME_BUILD)/floorplan.def
pdn: $(AME_BUILD)/pdn.def
scan: $(AME_BUILD)/scan.def
place: $(AME_BUILD)/placed.def
ir: $(AME_BUILD)/ir.rpt
cts: $(AME_BUILD)/cts.def
groute: $(AME_BUILD)/groute.def
route: $(AME_BUILD)/route.def
gds: $(AME_BUILD)/final.gds
pictures: $(AME_BUILD)/floorplan.png $(AME_BUILD)/placed.png $(AME_BUILD)/final.png

$(AME_BUILD):
	mkdir -p $@

# A stage reruns only when the content of its inputs changes. Its files are brought up to date,
# then hashed with the settings that it reads into a file that is replaced only when it differs.
define stage_inputs
$(AME_BUILD)/$(1).inputs: FORCE $(2) | $(AME_BUILD)
	@(sha256sum $(2); $(foreach name,$(3),echo '$(name)=$($(name))';)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

# The layout constraints read the functional ones
CONSTRAINTS_DIR ?= constraints
SDC_SOURCES ?= $(SDC_FILE) $(CONSTRAINTS_DIR)/ame_func.sdc

LOAD_SETTINGS = DESIGN_NAME PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES \
                LAYOUT_DONT_USE LAYOUT_DELAY_CELLS NUM_CORES SDC_FILE \
                $(if $(FLOW_SEPARATE_INPUTS),FLOW_SEPARATE_INPUTS PNR_SEPARATE_INPUTS)

# From release 3.0 every stage's timer takes each input of a gate alone, as sign-off's does, with
# the router's own setting from tools/. Unset, the stages of 1.0 to 2.2 run as released.
FLOW_SEPARATE_INPUTS ?=
ifneq ($(FLOW_SEPARATE_INPUTS),)
ifeq ($(strip $(PNR_SEPARATE_INPUTS)),)
$(error FLOW_SEPARATE_INPUTS is set, but PNR_SEPARATE_INPUTS gives no timer setting)
endif
export FLOW_TIMER_SETTINGS = $(PNR_SEPARATE_INPUTS)
endif
LOAD_FILES = flow/load.tcl $(SDC_SOURCES)
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CELL_GROWTH PLACE_SITE MACRO_PLACE_HALO \
                     MACRO_PLACE_CHANNEL MACRO_CHANNEL_MAX MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_CELL_NAME \
                     TAPCELL_DISTANCE IO_PLACER_H IO_PLACER_V
PLACE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY TNS_END_PERCENT SETUP_SLACK_MARGIN \
                 SCAN_CHAINS SCAN_REGISTER_CHAIN IO_PLACER_V MACRO_PLACE_HALO
REPAIR_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_TRUNK_LAYERS TNS_END_PERCENT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
                  PNR_HOLD_OPTIONS
CTS_SETTINGS = CTS_WIRE_LAYER CTS_CLK_FANOUTS CTS_REG_CLK_FANOUTS CTS_TRUNK_CELLS CTS_MEMORY_TAP_CELL CTS_BUF_LIST \
               CTS_MAX_SKEW CTS_BALANCE_TOLERANCE CTS_MEMORY_ADVANCE
REPORT_FILES = flow/stage_report.tcl flow/clock_report.tcl flow/supply.tcl flow/triage_report.tcl

$(eval $(call stage_inputs,synth,$(AME_RTL) $(SYNTH_SCRIPT) $(SDC_SOURCES),\
    DESIGN_NAME SLOW_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS NUM_CORES DONT_USE_CELLS SDC_FILE \
    SYNTH_HIERARCHICAL VERILOG_TOP_PARAMS))
$(eval $(call stage_inputs,floorplan,$(AME_BUILD)/synth.v flow/plan_floorplan.py flow/floorplan.tcl $(LOAD_FILES) \
    $(if $(FLOORPLAN_PINS_LEF),$(FLOORPLAN_PINS_LEF) flow/floorplan_pins.tcl) $(if $(FLOORPLAN_PINS_SPREAD),flow/floorplan_pins_spread.tcl),\
    $(LOAD_SETTINGS) $(FLOORPLAN_SETTINGS) $(if $(CORE_SIZE),CORE_SIZE) $(if $(CELL_GROWTH_UM2),CELL_GROWTH_UM2) $(if $(FLOORPLAN_PINS_LEF),FLOORPLAN_PINS_LEF) $(if $(FLOORPLAN_PINS_SPREAD),FLOORPLAN_PINS_SPREAD)))
$(eval $(call stage_inputs,pdn,$(AME_BUILD)/floorplan.def $(PDN_TCL) flow/supply.tcl $(LOAD_FILES),\
    $(LOAD_SETTINGS)))
$(eval $(call stage_inputs,scan,$(AME_BUILD)/pdn.def flow/scan_swap.tcl flow/trace.tcl flow/supply.tcl $(LOAD_FILES),\
    $(LOAD_SETTINGS)))
$(eval $(call stage_inputs,place,$(AME_BUILD)/scan.def flow/place.tcl flow/bank_regions.tcl flow/scan_stitch.tcl flow/scan_common.tcl flow/trace.tcl \
    flow/spares.tcl flow/supply.tcl $(LOAD_FILES),$(LOAD_SETTINGS) $(PLACE_SETTINGS) $(if $(SCAN_PINS_FIXED),SCAN_PINS_FIXED)))
$(eval $(call stage_inputs,cts,$(AME_BUILD)/placed.def flow/cts.tcl flow/clock_tree.tcl flow/scan_restitch.tcl \
    flow/scan_common.tcl flow/trace.tcl $(REPORT_FILES) $(LOAD_FILES),\
    $(LOAD_SETTINGS) $(REPAIR_SETTINGS) $(CTS_SETTINGS) $(if $(SCAN_PINS_FIXED),SCAN_PINS_FIXED) $(if $(CTS_MEMORY_GATES),CTS_MEMORY_GATES) $(if $(CTS_GATES_OFF_PORT),CTS_GATES_OFF_PORT) $(if $(CTS_GATE_CELL),CTS_GATE_CELL) $(if $(CTS_RETAP_LEAVES),CTS_RETAP_LEAVES) \
    $(if $(CTS_MEMORY_ROOT_CELL),CTS_MEMORY_ROOT_CELL) $(if $(CTS_LEAF_REACH),CTS_LEAF_REACH) \
    $(if $(CTS_TRUNK_NODES),CTS_TRUNK_NODES) $(if $(CTS_TRUNK_NODE_QUERY),CTS_TRUNK_NODE_QUERY MACRO_PLACE_HALO) \
    $(if $(CTS_BALANCE_TARGET),CTS_BALANCE_TARGET) $(if $(CTS_LEAF_GROUPS),CTS_LEAF_GROUPS) $(if $(CTS_PARK_GATES),CTS_PARK_GATES)))
$(eval $(call stage_inputs,groute,$(AME_BUILD)/cts.def flow/groute.tcl flow/shift_hold.tcl $(SHIFT_SDC_FILE) \
    $(REPORT_FILES) $(LOAD_FILES),$(LOAD_SETTINGS) $(REPAIR_SETTINGS) SHIFT_SDC_FILE SHIFT_HOLD_SLACK_MARGIN))
$(eval $(call stage_inputs,route,$(AME_BUILD)/groute.def flow/route.tcl $(REPORT_FILES) $(LOAD_FILES),\
    $(LOAD_SETTINGS) $(REPAIR_SETTINGS) FILL_CELLS TAP_CELL_NAME))
$(eval $(call stage_inputs,gds,$(AME_BUILD)/final.def flow/merge_gds.py,\
    TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_TECH_FILE))
$(eval $(call stage_inputs,ir,$(AME_BUILD)/placed.def flow/ir.tcl $(LOAD_FILES),\
    $(LOAD_SETTINGS) TYPICAL_LIB_FILES MEMORY_POWER_MW INPUT_ACTIVITY))

# Synthesis
$(AME_BUILD)/synth.v: $(AME_BUILD)/synth.inputs
	$(SYNTH_RUN) $(AME_BUILD) $(AME_RTL) > $(AME_BUILD)/synth.log 2>&1 || (tail -20 $(AME_BUILD)/synth.log; false)
	@grep -E "FLOW-040|^cells|^area" $(AME_BUILD)/synth.log

# Floorplan, memories, taps and pins
$(AME_BUILD)/floorplan.def: $(AME_BUILD)/floorplan.inputs
	$(PYTHON) flow/plan_floorplan.py $(AME_BUILD)/synth.v $(AME_BUILD)/plan.tcl
	LOAD_NETLIST=$(AME_BUILD)/synth.v PLAN_TCL=$(AME_BUILD)/plan.tcl \
	    $(PNR_RUN) flow/floorplan.tcl > $(AME_BUILD)/floorplan.log 2>&1 || (tail -20 $(AME_BUILD)/floorplan.log; false)

# Power grid
$(AME_BUILD)/pdn.def: $(AME_BUILD)/pdn.inputs
	LOAD_DB=$(AME_BUILD)/floorplan.odb $(PNR_RUN) $(PDN_TCL) > $(AME_BUILD)/pdn.log 2>&1 || (tail -20 $(AME_BUILD)/pdn.log; false)

# Scan flops in place of the plain ones
$(AME_BUILD)/scan.def: $(AME_BUILD)/scan.inputs
	LOAD_DB=$(AME_BUILD)/pdn.odb $(PNR_RUN) flow/scan_swap.tcl > $(AME_BUILD)/scan.log 2>&1 || (tail -20 $(AME_BUILD)/scan.log; false)
	@grep "^scan:" $(AME_BUILD)/scan.log

# Placement, with the chains stitched after a first global placement
$(AME_BUILD)/placed.def: $(AME_BUILD)/place.inputs
	LOAD_DB=$(AME_BUILD)/scan.odb $(PNR_RUN) flow/place.tcl > $(AME_BUILD)/place.log 2>&1 || (tail -20 $(AME_BUILD)/place.log; false)
	@grep -E "^scan:|^place:|^(tns|wns|worst slack)" $(AME_BUILD)/place.log

# Clock trunks and trees, then setup and hold repair at both corners
$(AME_BUILD)/cts.def: $(AME_BUILD)/cts.inputs
	LOAD_DB=$(AME_BUILD)/placed.odb $(PNR_RUN) flow/cts.tcl > $(AME_BUILD)/cts.log 2>&1 || (tail -20 $(AME_BUILD)/cts.log; false)
	@grep -E "^cts(_repaired)?: (clk|reg_clk) .* registers|^cts: [a-z]+ (setup|balanced)|^cts: [0-9]+ cells" $(AME_BUILD)/cts.log

# Global route, repair on the routed wires, antennas, and hold repair in scan shift
$(AME_BUILD)/groute.def: $(AME_BUILD)/groute.inputs
	LOAD_DB=$(AME_BUILD)/cts.odb $(PNR_RUN) flow/groute.tcl > $(AME_BUILD)/groute.log 2>&1 || (tail -20 $(AME_BUILD)/groute.log; false)
	@grep -E "^groute(_before_repair)?: [a-z0-9]+ |^groute: (clk|reg_clk) .* registers|GRT-0096|Total " $(AME_BUILD)/groute.log
	LOAD_DB=$(AME_BUILD)/groute.odb SDC_FILE=$(SHIFT_SDC_FILE) $(PNR_RUN) flow/shift_hold.tcl > $(AME_BUILD)/shift_hold.log 2>&1 \
	    || (tail -20 $(AME_BUILD)/shift_hold.log; false)
	@grep -E "^groute_shift: |RSZ-0032" $(AME_BUILD)/shift_hold.log

# Detailed route and fill
$(AME_BUILD)/route.def: $(AME_BUILD)/route.inputs
	LOAD_DB=$(AME_BUILD)/groute.odb $(PNR_RUN) flow/route.tcl > $(AME_BUILD)/route.log 2>&1 || (tail -20 $(AME_BUILD)/route.log; false)
	@grep -E "^route: [a-z0-9]+ |^route: (clk|reg_clk) .* registers|DRT-9903" $(AME_BUILD)/route.log

$(AME_BUILD)/route.odb: $(AME_BUILD)/route.def ;

# Timing repair on the extracted layout, which writes the final database, DEF, netlist and parasitics
ECO_OUTPUT = $(AME_BUILD)/final
include flow/eco.mk

# GDS from the routed DEF and the cells' layouts, merged by KLayout
$(AME_BUILD)/final.gds: $(AME_BUILD)/gds.inputs
	$(PYTHON) flow/merge_gds.py $(AME_BUILD)/final.def $@ > $(AME_BUILD)/gds.log 2>&1 || (tail -20 $(AME_BUILD)/gds.log; false)
	@tail -3 $(AME_BUILD)/gds.log

# Static IR drop with the memory power estimates
$(AME_BUILD)/ir.rpt: $(AME_BUILD)/ir.inputs
	LOAD_DB=$(AME_BUILD)/placed.odb LOAD_CORNERS=typical $(PNR_RUN) flow/ir.tcl > $(AME_BUILD)/ir.log 2>&1 || (tail -20 $(AME_BUILD)/ir.log; false)
	grep -E "^ir:|^(Net|Total power|Worstcase IR drop|Percentage drop) *:" $(AME_BUILD)/ir.log > $@
	@cat $@

# Pictures of a stage's DEF, drawn by OpenROAD
$(AME_BUILD)/%.png: $(AME_BUILD)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit flow/picture.tcl > $(AME_BUILD)/$*_picture.log 2>&1 || (tail -20 $(AME_BUILD)/$*_picture.log; false)

# The small picture of the routed layout, at about 0.47 um a pixel; the README shows the newest release's
README_PICTURE ?= runs/layout_1_0.png
.PHONY: readme-picture
readme-picture: $(AME_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(README_PICTURE)) PICTURE_RESOLUTION=0.47 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit flow/picture.tcl > $(AME_BUILD)/readme_picture.log 2>&1 || (tail -20 $(AME_BUILD)/readme_picture.log; false)

# Floorplan and scan rules on the placed design
check-floorplan: $(AME_BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py $(AME_BUILD)/placed.def

# Run the same check on a copy of the placed design with six faults put in, and fail
# unless it reports each
check-floorplan-fails: $(AME_BUILD)/placed.def
	$(PYTHON) tests/cases/break_floorplan.py $(AME_BUILD)/placed.def $(AME_BUILD)/broken.def
	! $(PYTHON) scripts/check_floorplan.py $(AME_BUILD)/broken.def > $(AME_BUILD)/broken.log
	@for rule in "stands in R0 or MY" "on its interface's edge" "halo holds no cell" "on exactly one chain" \
	    "every spare input is tied low" "every spare output is free"; do \
	    grep "FAIL.*$$rule" $(AME_BUILD)/broken.log || { echo "check: the fault for '$$rule' was missed"; exit 1; }; \
	done

# Hold buffers of each stage's database by the kind of endpoint that they delay
hold-census:
	@for stage in cts groute route; do \
	    test -f $(AME_BUILD)/$$stage.odb || { echo "census: FAIL, no $(AME_BUILD)/$$stage.odb"; exit 1; }; \
	    LOAD_DB=$(AME_BUILD)/$$stage.odb CENSUS_STAGE=$$stage $(PNR_RUN) flow/hold_census.tcl > $(AME_BUILD)/census_$$stage.log 2>&1 \
	        || { tail -5 $(AME_BUILD)/census_$$stage.log; exit 1; }; \
	    grep "^census:" $(AME_BUILD)/census_$$stage.log || { echo "census: FAIL, no count for $$stage"; exit 1; }; \
	done
