# Awka-AME equivalence check

EQUIV = eqcheck
EQUIV_REF = $(AME_BUILD)/equiv_ref
# The proof takes about a minute, yet with a budget of 900 s the same inputs ended with no answer
# after 13 minutes. Keep the budget at 30 minutes, where it passes.
EQUIV_WALL = 1800
EQUIV_THREADS = 6

.PHONY: equiv equiv-fails

# Write the netlist of the placed design, scan flops and chains included
$(AME_BUILD)/placed.v: $(AME_BUILD)/placed.def flow/netlist.tcl
	NETLIST_DB=$(AME_BUILD)/placed.odb NETLIST_FILE=$@ \
	    $(PNR_RUN) flow/netlist.tcl > $(AME_BUILD)/netlist.log 2>&1 || (tail -20 $(AME_BUILD)/netlist.log; false)

# Write the reference from the RTL, without the scan outputs, which the RTL ties low until the
# chains are stitched
$(EQUIV_REF)/ref.v: $(AME_RTL) $(SLOW_LIB_FILES) tools/equiv.mk
	mkdir -p $(@D)
	$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
	    --findings $(@D)/ref.findings -o $@ $(AME_RTL) > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; false)

# Functional mode with both clocks
EQUIV_JOB = --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
            --clock clk --clock reg_clk --hold scan_en=0 --hold scan_mode=0 --remove-port scan_out \
            --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS)

# Start a run folder with the reference in in/
define equiv_folder
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(EQUIV_REF)/ref.v $(EQUIV_REF)/ref.v.boxes $(1)/in/
endef

# Run a job from the real path of its folder, which eqcheck needs, and demand one exit status.
# Exit 2 is no answer and fails like a difference.
define equiv_run
	@cd "$$(realpath $(1))" || exit 1; \
	echo "equiv: eqcheck in $$PWD, budget $(EQUIV_WALL) s"; \
	start=$$(date +%s); \
	$(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -oE "(Found difference.*|Verdict: .*)" run.log || tail -5 run.log; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s, expected $(2)"; \
	test $$status -eq $(2)
endef

# Prove the placed netlist equal to the RTL
equiv: $(AME_BUILD)/placed.v $(EQUIV_REF)/ref.v tools/equiv_job.py
	$(call equiv_folder,$(AME_BUILD)/equiv)
	$(PYTHON) tools/equiv_job.py --folder $(AME_BUILD)/equiv --netlist $(AME_BUILD)/placed.v $(EQUIV_JOB)
	$(call equiv_run,$(AME_BUILD)/equiv,0)
	@echo "equiv: the placed netlist equals the RTL"

# Run the same check on a copy with one gate changed, and fail unless it finds the difference
equiv-fails: $(AME_BUILD)/placed.v $(EQUIV_REF)/ref.v tools/equiv_job.py
	$(call equiv_folder,$(AME_BUILD)/equiv_fails)
	$(PYTHON) tests/cases/break_netlist.py $(AME_BUILD)/placed.v $(AME_BUILD)/broken.v
	$(PYTHON) tools/equiv_job.py --folder $(AME_BUILD)/equiv_fails --netlist $(AME_BUILD)/broken.v $(EQUIV_JOB)
	$(call equiv_run,$(AME_BUILD)/equiv_fails,1)
	@echo "equiv: the changed gate was found"

# Prove any netlist equal to any RTL: EQUIV_NETLIST, EQUIV_RTL and EQUIV_DIR name them, as the
# release 1.1 ECO does for its patched RTL and its spare-cell netlist
EQUIV_DIR ?= $(AME_BUILD)/equiv_any
EQUIV_RTL ?= $(AME_RTL)

.PHONY: equiv-netlist
equiv-netlist: tools/equiv_job.py
	@test -f "$(EQUIV_NETLIST)" || { echo "equiv: FAIL, no netlist '$(EQUIV_NETLIST)'"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || (tail -20 $(EQUIV_DIR)/ref.log; false)
	$(PYTHON) tools/equiv_job.py --folder $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) $(EQUIV_JOB)
	$(call equiv_run,$(EQUIV_DIR),$(or $(EQUIV_EXPECT),0))
	@echo "equiv: $(EQUIV_NETLIST) equals the RTL"
