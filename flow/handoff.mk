# Awka-AME hand-off views

HANDOFF_DIR ?= $(AME_BUILD)/handoff
HANDOFF_LAYOUT ?= $(AME_BUILD)
VIEWS_DIR ?= views
MODEL_TIMING_LIMIT_PS ?= 5
BAD_HANDOFF = $(HANDOFF_DIR)/bad

HANDOFF_VIEWS = ss ff
corner_ss = slow
corner_ff = fast
title_ss = SS
title_ff = FF
libraries_ss = SLOW_LIB_FILES
libraries_ff = FAST_LIB_FILES

# Views of release 2.2 and later time a gate whose inputs carry one signal input by input, as
# sign-off does, in the models and in the flat reports that hold them. The setting is the
# router's own, PNR_SEPARATE_INPUTS in tools/. Unset, the views of 1.0 to 2.1 rebuild as released.
HANDOFF_MODEL_FIX ?=
ifneq ($(HANDOFF_MODEL_FIX),)
ifeq ($(strip $(PNR_SEPARATE_INPUTS)),)
$(error HANDOFF_MODEL_FIX is set, but PNR_SEPARATE_INPUTS gives no timer setting)
endif
endif
HANDOFF_FIX_NAMES = $(if $(HANDOFF_MODEL_FIX),HANDOFF_MODEL_FIX PNR_SEPARATE_INPUTS)

# Views and block constraints of mode shift beside those of func, from release 2.2
HANDOFF_SHIFT_VIEWS ?=
SHIFT_VIEWS = $(foreach view,$(HANDOFF_VIEWS),$(view)_shift)
corner_ss_shift = slow
corner_ff_shift = fast
libraries_ss_shift = SLOW_LIB_FILES
libraries_ff_shift = FAST_LIB_FILES

.PHONY: handoff handoff-views handoff-fails handoff-model-fails

# A grade whose model check is a listed miss runs it apart, so that the views are still built
HANDOFF_MODEL_CHECK ?= $(HANDOFF_DIR)/model_check.txt
HANDOFF_SHIFT_MODEL_CHECK ?= $(HANDOFF_DIR)/model_check_shift.txt
HANDOFF_SHIFT_ARRIVALS = $(foreach view,$(SHIFT_VIEWS),$(HANDOFF_DIR)/arrival_$(view).txt $(HANDOFF_DIR)/arrival_undriven_$(view).txt)
HANDOFF_SHIFT_FILES = $(if $(HANDOFF_SHIFT_VIEWS),\
    $(foreach view,$(SHIFT_VIEWS),$(HANDOFF_DIR)/ame_top_$(view).lib $(HANDOFF_DIR)/ame_top_$(view).sdc) \
    $(HANDOFF_SHIFT_MODEL_CHECK) $(HANDOFF_SHIFT_ARRIVALS))

# Keep the shift arrivals, which only pattern rules name, as the functional ones are kept
.SECONDARY: $(HANDOFF_SHIFT_ARRIVALS)

handoff: $(HANDOFF_DIR)/ame_top.lef $(HANDOFF_DIR)/ame_top.gds $(HANDOFF_DIR)/ame_top.v $(HANDOFF_DIR)/ame_top.spef \
         $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/ame_top_$(view).lib $(HANDOFF_DIR)/ame_top_$(view).sdc \
             $(HANDOFF_DIR)/reports/$(view)_func.rpt $(HANDOFF_DIR)/reports/$(view)_shift.rpt) \
         $(HANDOFF_MODEL_CHECK) $(HANDOFF_SHIFT_FILES) \
         $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/arrival_$(view).txt $(HANDOFF_DIR)/arrival_undriven_$(view).txt)

$(HANDOFF_DIR) $(HANDOFF_DIR)/reports $(BAD_HANDOFF):
	mkdir -p $@

# A step reruns only when the content of its inputs or its settings change
define handoff_inputs
$(HANDOFF_DIR)/$(1).inputs: FORCE $(2) | $(HANDOFF_DIR)
	@(sha256sum $(2); $(foreach name,$(3),echo '$(name)=$($(name))';)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff: $(1) inputs changed"; fi
endef

HANDOFF_NETLIST = $(HANDOFF_LAYOUT)/final.v
HANDOFF_SPEF = $(HANDOFF_DIR)/ame_top.spef
HANDOFF_TIMING_FILES = $(HANDOFF_NETLIST) $(HANDOFF_SPEF) flow/handoff_load.tcl $(CONSTRAINTS_DIR)/ame_func.sdc
HANDOFF_ENV = HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) \
    $(if $(HANDOFF_MODEL_FIX),HANDOFF_TIMER_SETTINGS='$(PNR_SEPARATE_INPUTS)')

$(eval $(call handoff_inputs,extract,$(HANDOFF_LAYOUT)/final.def flow/handoff_extract.tcl,\
    TECH_LEF SC_LEF ADDITIONAL_LEFS PLATFORM_DIR SLOW_LIB_FILES))
$(eval $(call handoff_inputs,lef,$(HANDOFF_LAYOUT)/final.odb flow/handoff_lef.tcl flow/handoff_lef_check.tcl,\
    TECH_LEF SC_LEF ADDITIONAL_LEFS MAX_ROUTING_LAYER))
$(foreach view,$(HANDOFF_VIEWS),\
    $(eval $(call handoff_inputs,model_$(view),$(HANDOFF_TIMING_FILES) flow/handoff_model.tcl $(CONSTRAINTS_DIR)/ame_model.sdc,\
        DESIGN_NAME $(libraries_$(view)) $(HANDOFF_FIX_NAMES)))\
    $(eval $(call handoff_inputs,model_$(view)_shift,$(HANDOFF_TIMING_FILES) flow/handoff_model.tcl \
        $(CONSTRAINTS_DIR)/ame_model.sdc $(CONSTRAINTS_DIR)/ame_shift.sdc,DESIGN_NAME $(libraries_$(view)) $(HANDOFF_FIX_NAMES)))\
    $(foreach mode,func shift,\
        $(eval $(call handoff_inputs,report_$(view)_$(mode),$(HANDOFF_TIMING_FILES) $(CONSTRAINTS_DIR)/ame_$(mode).sdc \
            flow/handoff_report.tcl flow/handoff_ports.tcl,DESIGN_NAME $(libraries_$(view)) $(HANDOFF_FIX_NAMES)))))

# Parasitics of the routed layout, extracted by the open tools as sign-off extracts them
$(HANDOFF_SPEF): $(HANDOFF_DIR)/extract.inputs
	HANDOFF_DEF=$(HANDOFF_LAYOUT)/final.def HANDOFF_SPEF=$@ $(OPENROAD) -no_splash -threads $(NUM_CORES) \
	    -exit flow/handoff_extract.tcl > $(HANDOFF_DIR)/extract.log 2>&1 \
	    || { rm -f $@; tail -20 $(HANDOFF_DIR)/extract.log; false; }
	@grep -E "^handoff:|RCX-0045" $(HANDOFF_DIR)/extract.log

# Abstract with every pin as placed, checked against the layout
$(HANDOFF_DIR)/ame_top.lef: $(HANDOFF_DIR)/lef.inputs
	HANDOFF_DB=$(HANDOFF_LAYOUT)/final.odb HANDOFF_LEF=$@ $(PNR_RUN) flow/handoff_lef.tcl > $(HANDOFF_DIR)/lef.log 2>&1 \
	    || { rm -f $@; grep -E "^lef_check: FAIL|Error|ERROR" $(HANDOFF_DIR)/lef.log; tail -5 $(HANDOFF_DIR)/lef.log; false; }
	@grep -E "^(handoff|lef_check):" $(HANDOFF_DIR)/lef.log

# Timing view of one corner, written with that corner alone and without drivers on the clock ports
$(HANDOFF_DIR)/ame_top_%.lib $(HANDOFF_DIR)/arrival_undriven_%.txt: $(HANDOFF_DIR)/model_%.inputs
	HANDOFF_CORNER=$(corner_$*) HANDOFF_VIEW=$* HANDOFF_SDC=$(CONSTRAINTS_DIR)/ame_model.sdc $(HANDOFF_ENV) \
	    HANDOFF_LIB=$(HANDOFF_DIR)/ame_top_$*.lib HANDOFF_ARRIVAL=$(HANDOFF_DIR)/arrival_undriven_$*.txt \
	    $(PNR_RUN) flow/handoff_model.tcl > $(HANDOFF_DIR)/model_$*.log 2>&1 \
	    || { rm -f $(HANDOFF_DIR)/ame_top_$*.lib; tail -20 $(HANDOFF_DIR)/model_$*.log; false; }
	@grep "^handoff:" $(HANDOFF_DIR)/model_$*.log

# Block constraints for the integrator, with the measured clock arrival in place of the procedures of sign-off
$(HANDOFF_DIR)/ame_top_%.sdc: $(HANDOFF_DIR)/arrival_%.txt $(HANDOFF_DIR)/arrival_undriven_%.txt scripts/block_sdc.py \
                              $(CONSTRAINTS_DIR)/ame_func.sdc
	$(PYTHON) scripts/block_sdc.py $(CONSTRAINTS_DIR)/ame_func.sdc $(HANDOFF_DIR)/arrival_$*.txt $@ --corner $(title_$*) \
	    --undriven $(HANDOFF_DIR)/arrival_undriven_$*.txt

# Timing view and block constraints of mode shift, made as those of func from the shift constraints
$(HANDOFF_DIR)/ame_top_%_shift.lib $(HANDOFF_DIR)/arrival_undriven_%_shift.txt: $(HANDOFF_DIR)/model_%_shift.inputs
	HANDOFF_CORNER=$(corner_$*) HANDOFF_VIEW=$*_shift HANDOFF_MODEL_MODE=shift HANDOFF_SDC=$(CONSTRAINTS_DIR)/ame_model.sdc \
	    $(HANDOFF_ENV) HANDOFF_LIB=$(HANDOFF_DIR)/ame_top_$*_shift.lib HANDOFF_ARRIVAL=$(HANDOFF_DIR)/arrival_undriven_$*_shift.txt \
	    $(PNR_RUN) flow/handoff_model.tcl > $(HANDOFF_DIR)/model_$*_shift.log 2>&1 \
	    || { rm -f $(HANDOFF_DIR)/ame_top_$*_shift.lib; tail -20 $(HANDOFF_DIR)/model_$*_shift.log; false; }
	@grep "^handoff:" $(HANDOFF_DIR)/model_$*_shift.log

$(HANDOFF_DIR)/ame_top_%_shift.sdc: $(HANDOFF_DIR)/arrival_%_shift.txt $(HANDOFF_DIR)/arrival_undriven_%_shift.txt \
                                    scripts/block_sdc.py $(CONSTRAINTS_DIR)/ame_shift.sdc
	$(PYTHON) scripts/block_sdc.py $(CONSTRAINTS_DIR)/ame_shift.sdc $(HANDOFF_DIR)/arrival_$*_shift.txt $@ \
	    --corner $(title_$*) --mode shift --undriven $(HANDOFF_DIR)/arrival_undriven_$*_shift.txt

# Timing reports by corner and mode; the functional ones keep the flat port slacks
$(HANDOFF_DIR)/reports/%_func.rpt $(HANDOFF_DIR)/ports_flat_%.txt $(HANDOFF_DIR)/arrival_%.txt: \
        $(HANDOFF_DIR)/report_%_func.inputs | $(HANDOFF_DIR)/reports
	HANDOFF_CORNER=$(corner_$*) HANDOFF_VIEW=$(title_$*) HANDOFF_MODE=func HANDOFF_SDC=$(CONSTRAINTS_DIR)/ame_func.sdc $(HANDOFF_ENV) \
	    HANDOFF_REPORT=$(HANDOFF_DIR)/reports/$*_func.rpt HANDOFF_PORTS=$(HANDOFF_DIR)/ports_flat_$*.txt \
	    HANDOFF_ARRIVAL=$(HANDOFF_DIR)/arrival_$*.txt \
	    $(PNR_RUN) flow/handoff_report.tcl > $(HANDOFF_DIR)/report_$*_func.log 2>&1 \
	    || { rm -f $(HANDOFF_DIR)/reports/$*_func.rpt; tail -20 $(HANDOFF_DIR)/report_$*_func.log; false; }
	@grep -E "^handoff: .*(slack|arrival)" $(HANDOFF_DIR)/report_$*_func.log

# The shift reports keep the flat port slacks and clock arrival too where the shift views are made
SHIFT_REPORT_FILES = $(if $(HANDOFF_SHIFT_VIEWS),$(HANDOFF_DIR)/ports_flat_%_shift.txt $(HANDOFF_DIR)/arrival_%_shift.txt)

$(HANDOFF_DIR)/reports/%_shift.rpt $(SHIFT_REPORT_FILES): $(HANDOFF_DIR)/report_%_shift.inputs | $(HANDOFF_DIR)/reports
	HANDOFF_CORNER=$(corner_$*) HANDOFF_VIEW=$(title_$*) HANDOFF_MODE=shift HANDOFF_SDC=$(CONSTRAINTS_DIR)/ame_shift.sdc $(HANDOFF_ENV) \
	    HANDOFF_REPORT=$(HANDOFF_DIR)/reports/$*_shift.rpt \
	    $(if $(HANDOFF_SHIFT_VIEWS),HANDOFF_PORTS=$(HANDOFF_DIR)/ports_flat_$*_shift.txt HANDOFF_ARRIVAL=$(HANDOFF_DIR)/arrival_$*_shift.txt) \
	    $(PNR_RUN) flow/handoff_report.tcl > $(HANDOFF_DIR)/report_$*_shift.log 2>&1 \
	    || { rm -f $(HANDOFF_DIR)/reports/$*_shift.rpt; tail -20 $(HANDOFF_DIR)/report_$*_shift.log; false; }
	@grep -E "^handoff: .*(slack|arrival)" $(HANDOFF_DIR)/report_$*_shift.log

# Port slacks of the block through its view, in a top under the block constraints
$(HANDOFF_DIR)/ports_view_%.txt: $(HANDOFF_DIR)/ame_top_%.lib $(HANDOFF_DIR)/ame_top_%.sdc tests/cases/model_top.v \
                                  flow/handoff_model_top.tcl flow/handoff_ports.tcl
	HANDOFF_CORNER=$(corner_$*) HANDOFF_LIB=$(HANDOFF_DIR)/ame_top_$*.lib HANDOFF_BLOCK_SDC=$(HANDOFF_DIR)/ame_top_$*.sdc \
	    HANDOFF_PORTS=$@ $(PNR_RUN) flow/handoff_model_top.tcl > $(HANDOFF_DIR)/model_top_$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(HANDOFF_DIR)/model_top_$*.log; false; }

# Hold the views to the flat timing, port by port
HANDOFF_PORT_FILES = $(foreach view,$(HANDOFF_VIEWS),$(foreach kind,flat view,$(HANDOFF_DIR)/ports_$(kind)_$(view).txt))

$(HANDOFF_DIR)/model_check.txt: scripts/compare_port_timing.py $(HANDOFF_PORT_FILES)
	$(PYTHON) scripts/compare_port_timing.py --limit $(MODEL_TIMING_LIMIT_PS) \
	    $(if $(MODEL_PESSIMISM_LIMIT_PS),--pessimism-limit $(MODEL_PESSIMISM_LIMIT_PS)) \
	    $(foreach view,$(HANDOFF_VIEWS),--corner $(title_$(view)) $(foreach kind,flat view,$(HANDOFF_DIR)/ports_$(kind)_$(view).txt)) \
	    > $@.new || { cat $@.new; rm -f $@.new; false; }
	@mv $@.new $@
	@cat $@

# Hold the shift views to the flat timing of mode shift in the same way
HANDOFF_SHIFT_PORT_FILES = $(foreach view,$(SHIFT_VIEWS),$(foreach kind,flat view,$(HANDOFF_DIR)/ports_$(kind)_$(view).txt))

$(HANDOFF_DIR)/model_check_shift.txt: scripts/compare_port_timing.py $(HANDOFF_SHIFT_PORT_FILES)
	$(PYTHON) scripts/compare_port_timing.py --limit $(MODEL_TIMING_LIMIT_PS) \
	    $(if $(MODEL_PESSIMISM_LIMIT_PS),--pessimism-limit $(MODEL_PESSIMISM_LIMIT_PS)) \
	    $(foreach view,$(HANDOFF_VIEWS),--corner '$(title_$(view)) shift' \
	        $(foreach kind,flat view,$(HANDOFF_DIR)/ports_$(kind)_$(view)_shift.txt)) \
	    > $@.new || { cat $@.new; rm -f $@.new; false; }
	@mv $@.new $@
	@cat $@

# GDS and routed netlist as the flow wrote them
$(HANDOFF_DIR)/ame_top.gds: $(HANDOFF_LAYOUT)/final.gds | $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/ame_top.v: $(HANDOFF_NETLIST) | $(HANDOFF_DIR)
	cp $< $@

# Copy the views into the folder that is committed
handoff-views: handoff
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_DIR)/ame_top.lef $(foreach view,$(HANDOFF_VIEWS) $(if $(HANDOFF_SHIFT_VIEWS),$(SHIFT_VIEWS)),\
	    $(HANDOFF_DIR)/ame_top_$(view).lib $(HANDOFF_DIR)/ame_top_$(view).sdc) $(VIEWS_DIR)/
	@ls -l $(VIEWS_DIR)

# Show each check failing on a bad input: an abstract without VSS and with a pin on another
# layer, an SS view written at the fast corner, and port budgets that count from no measured
# clock arrival
handoff-fails: $(HANDOFF_DIR)/ame_top.lef $(HANDOFF_DIR)/ame_top_ss.sdc $(HANDOFF_DIR)/ports_flat_ss.txt | $(BAD_HANDOFF)
	@echo "handoff-fails: an abstract without VSS and with the first M5 pin on M6"
	awk '/^  PIN VSS$$/ { skip = 1 } !skip { print } /^  END VSS$$/ { skip = 0 }' $(HANDOFF_DIR)/ame_top.lef \
	    | sed '0,/LAYER M5 ;/s//LAYER M6 ;/' > $(BAD_HANDOFF)/ame_top.lef
	! HANDOFF_DB=$(HANDOFF_LAYOUT)/final.odb HANDOFF_LEF=$(BAD_HANDOFF)/ame_top.lef \
	    $(PNR_RUN) flow/handoff_lef_check.tcl > $(BAD_HANDOFF)/lef.log 2>&1
	@grep "^lef_check: FAIL, pin VSS (GROUND) is missing" $(BAD_HANDOFF)/lef.log \
	    || { echo "handoff-fails: FAIL, the missing VSS pin was not reported"; exit 1; }
	@grep "^lef_check: FAIL, pin clk has" $(BAD_HANDOFF)/lef.log \
	    || { echo "handoff-fails: FAIL, the clk pin on M6 was not reported"; exit 1; }
	@echo "handoff-fails: an SS view written at the fast corner"
	HANDOFF_CORNER=fast HANDOFF_VIEW=ss HANDOFF_SDC=$(CONSTRAINTS_DIR)/ame_model.sdc $(HANDOFF_ENV) \
	    HANDOFF_LIB=$(BAD_HANDOFF)/ame_top_ss.lib HANDOFF_ARRIVAL=$(BAD_HANDOFF)/arrival_ss.txt \
	    $(PNR_RUN) flow/handoff_model.tcl > $(BAD_HANDOFF)/model_ss.log 2>&1
	HANDOFF_CORNER=slow HANDOFF_LIB=$(BAD_HANDOFF)/ame_top_ss.lib HANDOFF_BLOCK_SDC=$(HANDOFF_DIR)/ame_top_ss.sdc \
	    HANDOFF_PORTS=$(BAD_HANDOFF)/ports_view_ss.txt $(PNR_RUN) flow/handoff_model_top.tcl > $(BAD_HANDOFF)/model_top_ss.log 2>&1
	! $(PYTHON) scripts/compare_port_timing.py --limit $(MODEL_TIMING_LIMIT_PS) \
	    --corner SS $(HANDOFF_DIR)/ports_flat_ss.txt $(BAD_HANDOFF)/ports_view_ss.txt > $(BAD_HANDOFF)/compare.log
	@grep -E "^compare: (ref_data|reg_\*|FAIL, [0-9]+)" $(BAD_HANDOFF)/compare.log \
	    || { echo "handoff-fails: FAIL, the view of the wrong corner passed"; exit 1; }
	@echo "handoff-fails: port budgets on the core clock without its measured arrival"
	grep -v "at_mean_arrival clk" $(CONSTRAINTS_DIR)/ame_func.sdc > $(BAD_HANDOFF)/ame_func.sdc
	! $(PYTHON) scripts/block_sdc.py $(BAD_HANDOFF)/ame_func.sdc $(HANDOFF_DIR)/arrival_ss.txt $(BAD_HANDOFF)/ame_top_ss.sdc \
	    --corner SS --undriven $(HANDOFF_DIR)/arrival_undriven_ss.txt > $(BAD_HANDOFF)/block_sdc.log
	@grep "is set by no at_mean_arrival line" $(BAD_HANDOFF)/block_sdc.log \
	    || { echo "handoff-fails: FAIL, the unmeasured core clock was not reported"; exit 1; }
	@echo "handoff-fails: PASS, every check failed on its bad input"

# Show the checks of the 2.2 views failing on bad inputs: a functional SS view written with the
# gates of one signal timed as its inputs switching together, as in 2.1, against the flat timing
# that times them input by input, and an SS view of mode shift written at the fast corner
HANDOFF_MODEL_FAILS_INPUTS = $(if $(and $(HANDOFF_MODEL_FIX),$(HANDOFF_SHIFT_VIEWS)),\
    $(HANDOFF_DIR)/ame_top_ss.sdc $(HANDOFF_DIR)/ports_flat_ss.txt $(HANDOFF_DIR)/ame_top_ss_shift.sdc \
    $(HANDOFF_DIR)/ports_flat_ss_shift.txt)

handoff-model-fails: $(HANDOFF_MODEL_FAILS_INPUTS) | $(BAD_HANDOFF)
	@test -n "$(HANDOFF_MODEL_FIX)" -a -n "$(HANDOFF_SHIFT_VIEWS)" \
	    || { echo "handoff-model-fails: FAIL, set HANDOFF_MODEL_FIX and HANDOFF_SHIFT_VIEWS"; exit 1; }
	@echo "handoff-model-fails: a functional SS view written without the timer settings of the fix"
	HANDOFF_CORNER=slow HANDOFF_VIEW=ss HANDOFF_SDC=$(CONSTRAINTS_DIR)/ame_model.sdc $(HANDOFF_ENV) HANDOFF_TIMER_SETTINGS= \
	    HANDOFF_LIB=$(BAD_HANDOFF)/ame_top_ss_joint.lib HANDOFF_ARRIVAL=$(BAD_HANDOFF)/arrival_undriven_ss_joint.txt \
	    $(PNR_RUN) flow/handoff_model.tcl > $(BAD_HANDOFF)/model_ss_joint.log 2>&1
	HANDOFF_CORNER=slow HANDOFF_LIB=$(BAD_HANDOFF)/ame_top_ss_joint.lib HANDOFF_BLOCK_SDC=$(HANDOFF_DIR)/ame_top_ss.sdc \
	    HANDOFF_PORTS=$(BAD_HANDOFF)/ports_view_ss_joint.txt $(PNR_RUN) flow/handoff_model_top.tcl \
	    > $(BAD_HANDOFF)/model_top_ss_joint.log 2>&1
	! $(PYTHON) scripts/compare_port_timing.py --limit $(MODEL_TIMING_LIMIT_PS) \
	    --corner SS $(HANDOFF_DIR)/ports_flat_ss.txt $(BAD_HANDOFF)/ports_view_ss_joint.txt > $(BAD_HANDOFF)/compare_joint.log
	@grep -E "^compare: FAIL, SS: reg_addr\[1\] hold" $(BAD_HANDOFF)/compare_joint.log \
	    || { echo "handoff-model-fails: FAIL, the view of 2.1's timing passed at reg_addr[1]"; exit 1; }
	@echo "handoff-model-fails: an SS view of mode shift written at the fast corner"
	HANDOFF_CORNER=fast HANDOFF_VIEW=ss_shift HANDOFF_MODEL_MODE=shift HANDOFF_SDC=$(CONSTRAINTS_DIR)/ame_model.sdc $(HANDOFF_ENV) \
	    HANDOFF_LIB=$(BAD_HANDOFF)/ame_top_ss_shift.lib HANDOFF_ARRIVAL=$(BAD_HANDOFF)/arrival_undriven_ss_shift.txt \
	    $(PNR_RUN) flow/handoff_model.tcl > $(BAD_HANDOFF)/model_ss_shift.log 2>&1
	HANDOFF_CORNER=slow HANDOFF_LIB=$(BAD_HANDOFF)/ame_top_ss_shift.lib HANDOFF_BLOCK_SDC=$(HANDOFF_DIR)/ame_top_ss_shift.sdc \
	    HANDOFF_PORTS=$(BAD_HANDOFF)/ports_view_ss_shift.txt $(PNR_RUN) flow/handoff_model_top.tcl \
	    > $(BAD_HANDOFF)/model_top_ss_shift.log 2>&1
	! $(PYTHON) scripts/compare_port_timing.py --limit $(MODEL_TIMING_LIMIT_PS) \
	    --corner 'SS shift' $(HANDOFF_DIR)/ports_flat_ss_shift.txt $(BAD_HANDOFF)/ports_view_ss_shift.txt \
	    > $(BAD_HANDOFF)/compare_shift.log
	@grep -E "^compare: FAIL, [0-9]+ port checks" $(BAD_HANDOFF)/compare_shift.log \
	    || { echo "handoff-model-fails: FAIL, the shift view of the wrong corner passed"; exit 1; }
	@echo "handoff-model-fails: PASS, both checks failed on their bad inputs"
