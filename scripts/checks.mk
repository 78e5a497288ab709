# Awka-AME own checks

CHECK_BUILD ?= build/checks
CHECK_THREADS ?= 2
export CHECK_THREADS OPENROAD

# Limits of the specification
INSERTION_LIMIT_PS ?= 350
export INSERTION_SDC = $(CONSTRAINTS_DIR)/ame_func.sdc
SLVT_LIMIT_PCT ?= 35

# The newest layout, by stage
LATEST_DEF ?= $(firstword $(wildcard $(foreach stage,final groute cts placed,$(AME_BUILD)/$(stage).def)))

.PHONY: check-scan check-scan-fails scan-netlist check-reset-x check-reset-x-fails check-reset-x-rtl \
        check-reset-x-rtl-fails check-reset-x-routed check-reset-x-routed-fails \
        check-insertion check-insertion-fails check-vt check-vt-fails

$(CHECK_BUILD):
	mkdir -p $@

# Scan shift through every chain of the laid-out netlist, the routed one once it exists
SCAN_STAGE ?= $(if $(wildcard $(AME_BUILD)/final.odb),final,placed)
SCAN_DB ?= $(AME_BUILD)/$(SCAN_STAGE).odb
SCAN_NETLIST = $(CHECK_BUILD)/$(SCAN_STAGE).v
SCAN_RECORD ?= $(if $(filter final,$(SCAN_STAGE)),$(AME_BUILD)/chains.txt,$(AME_BUILD)/scan_chains.txt)

# Trace the chain record of the routed layout from each scan input through its netlist
$(AME_BUILD)/chains.txt: $(AME_BUILD)/final.v $(AME_BUILD)/scan_chains.txt scripts/chain_record.py
	$(PYTHON) scripts/chain_record.py $(AME_BUILD)/final.v $(AME_BUILD)/scan_chains.txt $@
CELL_MODEL_LIBS = $(filter $(LIB_NLDM)/asap7sc7p5t_%,$(filter-out %_RVT_TT_nldm_220123.lib,$(TYPICAL_LIB_FILES)))

$(CHECK_BUILD)/cells.v: scripts/cell_models.py flow/config.mk | $(CHECK_BUILD)
	@$(PYTHON) scripts/cell_models.py $@ --liberty $(CELL_MODEL_LIBS) --lef $(SC_LEF) $(ADDITIONAL_LEFS)

# Write the netlist on every run, as the database can change under it
scan-netlist: | $(CHECK_BUILD)
	@test -f $(SCAN_DB) || { echo "check-scan: FAIL, no layout database $(SCAN_DB)"; exit 1; }
	@echo "check-scan: writing the $(SCAN_STAGE) netlist of $(SCAN_DB)"
	@NETLIST_DB=$(SCAN_DB) NETLIST_FILE=$(SCAN_NETLIST) $(PNR_RUN) flow/netlist.tcl > $(CHECK_BUILD)/netlist.log 2>&1 \
	    || { tail -5 $(CHECK_BUILD)/netlist.log; echo "check-scan: FAIL, the netlist could not be written"; exit 1; }

check-scan: scan-netlist $(CHECK_BUILD)/cells.v $(SCAN_RECORD)
	@scripts/scan_check.sh $(SCAN_NETLIST) $(SCAN_RECORD) $(CHECK_BUILD) $(CHECK_BUILD)/scan.log

# Cut one chain and cross the ends of two others in a copy of the netlist, and fail unless
# the check reports both. SCAN_FAULT_NAMES, where set, names a script that first writes a copy of
# the netlist in which the fault script finds the chain ends by their stitched names.
SCAN_FAULT_NAMES ?=
SCAN_FAULT_NETLIST = $(if $(SCAN_FAULT_NAMES),$(CHECK_BUILD)/scan_named.v,$(SCAN_NETLIST))

check-scan-fails: scan-netlist $(CHECK_BUILD)/cells.v $(SCAN_RECORD)
	$(if $(SCAN_FAULT_NAMES),$(PYTHON) $(SCAN_FAULT_NAMES) $(SCAN_NETLIST) $(SCAN_FAULT_NETLIST))
	$(PYTHON) tests/cases/break_scan.py $(SCAN_FAULT_NETLIST) $(SCAN_RECORD) $(CHECK_BUILD)/scan_broken.v
	! scripts/scan_check.sh $(CHECK_BUILD)/scan_broken.v $(SCAN_RECORD) $(CHECK_BUILD) $(CHECK_BUILD)/scan_broken.log
	@grep "scan_out\[2\] carries no scan input's pattern" $(CHECK_BUILD)/scan_broken.log \
	    || { echo "check-scan-fails: FAIL, the cut in chain 2 was missed"; exit 1; }
	@grep "scan_out\[5\] carries the pattern of scan_in\[6\]" $(CHECK_BUILD)/scan_broken.log \
	    || { echo "check-scan-fails: FAIL, the crossed ends of chains 5 and 6 were missed"; exit 1; }
	@echo "check-scan-fails: PASS, the check failed on both faults"

# Four-state reset runs of the RTL and of the routed netlist
RESET_X_MODELS = $(sort $(wildcard tb/models/*.sv)) tb/ICGx1_ASAP7_75t_R.sv
RESET_X_FILES = $(AME_RTL) $(RESET_X_MODELS) tb/reset_x_tb.sv
RESET_X_NETLIST ?= $(AME_BUILD)/final.v

check-reset-x: check-reset-x-rtl check-reset-x-routed

check-reset-x-fails: check-reset-x-rtl-fails check-reset-x-routed-fails

check-reset-x-rtl: | $(CHECK_BUILD)
	@printf '%s\n' $(RESET_X_FILES) > $(CHECK_BUILD)/reset_x.f
	@scripts/sim_check.sh check-reset-x "RESET PASS" $(CHECK_BUILD)/reset_x.f reset_x_tb $(CHECK_BUILD)/reset_x.log

# Leave the register reset out of the start, and fail unless the check sees the unknown read data
check-reset-x-rtl-fails: | $(CHECK_BUILD)
	@printf '%s\n' $(RESET_X_FILES) > $(CHECK_BUILD)/reset_x.f
	! scripts/sim_check.sh check-reset-x "RESET PASS" $(CHECK_BUILD)/reset_x.f reset_x_tb \
	    $(CHECK_BUILD)/reset_x_broken.log +skip_reset=register
	@grep -i -E "reg_rdata is [0-9a-f]*x" $(CHECK_BUILD)/reset_x_broken.log > /dev/null \
	    || { echo "check-reset-x-fails: FAIL, the unknown read data was missed"; exit 1; }
	@echo "check-reset-x-fails: PASS, the check failed on the missing register reset"

# The netlist starts from X like the RTL, with scan_en and scan_mode held low
check-reset-x-routed: $(CHECK_BUILD)/cells.v
	@test -f $(RESET_X_NETLIST) || { echo "check-reset-x-routed: FAIL, no routed netlist $(RESET_X_NETLIST)"; exit 1; }
	@printf '%s\n' $(CHECK_BUILD)/cells.v $(RESET_X_MODELS) $(RESET_X_NETLIST) tb/reset_x_tb.sv > $(CHECK_BUILD)/reset_x_routed.f
	@scripts/sim_check.sh check-reset-x-routed "RESET PASS" $(CHECK_BUILD)/reset_x_routed.f reset_x_tb \
	    $(CHECK_BUILD)/reset_x_routed.log

# Cut the core reset out of its synchroniser in a copy of the netlist, and fail unless the
# check sees the core's handshake outputs unknown after release
check-reset-x-routed-fails: $(CHECK_BUILD)/cells.v
	@test -f $(RESET_X_NETLIST) || { echo "check-reset-x-routed-fails: FAIL, no routed netlist $(RESET_X_NETLIST)"; exit 1; }
	$(PYTHON) tests/cases/break_reset.py $(RESET_X_NETLIST) $(CHECK_BUILD)/reset_x_routed_broken.v
	@printf '%s\n' $(CHECK_BUILD)/cells.v $(RESET_X_MODELS) $(CHECK_BUILD)/reset_x_routed_broken.v tb/reset_x_tb.sv \
	    > $(CHECK_BUILD)/reset_x_routed_broken.f
	! scripts/sim_check.sh check-reset-x-routed "RESET PASS" $(CHECK_BUILD)/reset_x_routed_broken.f reset_x_tb \
	    $(CHECK_BUILD)/reset_x_routed_broken.log
	@grep -i -E "reset: .*(ref_ready|cu_ready|res_valid) x" $(CHECK_BUILD)/reset_x_routed_broken.log > /dev/null \
	    || { echo "check-reset-x-routed-fails: FAIL, the unknown handshake outputs were missed"; exit 1; }
	@echo "check-reset-x-routed-fails: PASS, the check failed on the synchroniser without its reset"

# Clock insertion at SS on the clock-tree or routed layout
INSERTION_DEF ?= $(firstword $(wildcard $(foreach stage,final groute cts,$(AME_BUILD)/$(stage).def)))
INSERTION_SPEF ?= $(wildcard $(INSERTION_DEF:.def=.spef))

check-insertion: | $(CHECK_BUILD)
	@test -n "$(INSERTION_DEF)" || { echo "check-insertion: FAIL, no clock tree in $(AME_BUILD): no final.def, groute.def or cts.def"; exit 1; }
	@scripts/insertion_check.sh $(INSERTION_DEF) "$(INSERTION_SPEF)" $(INSERTION_LIMIT_PS) $(CHECK_BUILD)/insertion.log

# Fail on the placed layout, which has no tree, and on the tree under a limit that it can't meet
check-insertion-fails: | $(CHECK_BUILD)
	! scripts/insertion_check.sh $(AME_BUILD)/placed.def "" $(INSERTION_LIMIT_PS) $(CHECK_BUILD)/insertion_placed.log
	@grep -q "no clock tree in $(AME_BUILD)/placed.def" $(CHECK_BUILD)/insertion_placed.log \
	    || { echo "check-insertion-fails: FAIL, the placed layout passed for a tree"; exit 1; }
	@test -n "$(INSERTION_DEF)" || { echo "check-insertion-fails: FAIL, no clock tree in $(AME_BUILD) to hold to a tight limit"; exit 1; }
	! scripts/insertion_check.sh $(INSERTION_DEF) "$(INSERTION_SPEF)" 100 $(CHECK_BUILD)/insertion_tight.log
	@grep -q "clock pins over 100 ps" $(CHECK_BUILD)/insertion_tight.log \
	    || { echo "check-insertion-fails: FAIL, no pin was found over 100 ps"; exit 1; }
	@echo "check-insertion-fails: PASS, the check failed without a tree and under a 100 ps limit"

# SLVT share of the cells of the newest layout
check-vt:
	@test -n "$(LATEST_DEF)" || { echo "check-vt: FAIL, no layout in $(AME_BUILD)"; exit 1; }
	@$(PYTHON) scripts/check_vt.py $(LATEST_DEF) --limit $(SLVT_LIMIT_PCT)

# Turn cells to SLVT in a copy of the layout, and fail unless the check reports the share
check-vt-fails: | $(CHECK_BUILD)
	@test -n "$(LATEST_DEF)" || { echo "check-vt-fails: FAIL, no layout in $(AME_BUILD)"; exit 1; }
	$(PYTHON) tests/cases/rename_slvt.py $(LATEST_DEF) $(CHECK_BUILD)/slvt.def
	! $(PYTHON) scripts/check_vt.py $(CHECK_BUILD)/slvt.def --limit $(SLVT_LIMIT_PCT) > $(CHECK_BUILD)/slvt.log
	@grep "^check-vt: FAIL, SLVT" $(CHECK_BUILD)/slvt.log || { echo "check-vt-fails: FAIL, the SLVT share was missed"; exit 1; }
	@echo "check-vt-fails: PASS, the check failed on the renamed cells"
