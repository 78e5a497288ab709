# Awka-AME CU loader testbench, for release 3.0

LOADER_BAD = build/loader_bad
loader_comma := ,

.PHONY: loader-bench loader-bench-fails

loader-bench: compact-src
	bench/loader_run.sh

# One fault in a copy of the 3.0 RTL for each new run, a sed script on one
# line of the loader unless another file or count is named
# - rounding: the decimators round half down. The reference loader shares
#   them, so the windows move with the CU pyramid and few results change.
# - mid_restart: a header in mid-CU neither restarts the position nor takes
#   the new shape
# - merge_reset: the merge registers keep their valid bits through a core
#   reset, so a merged word waits to be written in reset
# - room: the room rule counts a pop in every cycle, also in those that the
#   SAD stage takes, so cu_ready rises one entry too early
# - extra_enable: the CU buffer also enabled in the cycle after each loader
#   read, which reads the head's word again when nothing else takes the port
# - reg_domain: the loader also reset by the register reset
# - complete_early: a CU marked complete while its last merged word still
#   waits to be written
# - push_twice: the high full segment pushed with the low one's word, so one
#   word is named by two adjacent FIFO entries
LOADER_SED_rounding = "s/+ 10'd2) >> 2);/+ 10'd1) >> 2);/"
LOADER_FILE_rounding = ame_decimator.sv
LOADER_SED_mid_restart = '/^      if (header_accept) begin$$/{N;s/if (header_accept) begin\n        load_width32/if (header_accept \&\& !loading) begin\n        load_width32/}'
LOADER_SED_merge_reset = "s/merge_valid <= 2'b00;/merge_valid <= merge_valid;/"
LOADER_SED_room = "s/32'(take_head)/32'(1'b1)/"
LOADER_LINES_room = 2
LOADER_SED_extra_enable = 's/assign buffer_ce = cu_read | write_merged | take_head;/assign buffer_ce = cu_read | write_merged | take_head | read_valid;/'
LOADER_SED_reg_domain = '/ame_cu_loader u_cu_loader (/,/);/s/(core_rst_n),/(core_rst_n \& regs_rst_n),/'
LOADER_FILE_reg_domain = ame_top.sv
LOADER_SED_complete_early = 's/^\(  assign written_out = .*\) & ~merge_waiting;$$/\1;/'
LOADER_SED_push_twice = "s/assign full_high.addr = full_low.addr | 7'd1;/assign full_high.addr = full_low.addr;/"
loader_file = $(or $(LOADER_FILE_$(1)),ame_cu_loader.sv)
loader_lines = $(or $(LOADER_LINES_$(1)),1)

# Copy the 3.0 RTL into $(LOADER_BAD)/$(1), plant the fault, check that it
# changed what it should, and run the bench on the copy
define loader_fault
	rm -rf $(LOADER_BAD)/$(1)
	mkdir -p $(LOADER_BAD)/$(1)
	cp -r $(COMPACT_SRC)/rtl $(LOADER_BAD)/$(1)/rtl
	sed -i $(LOADER_SED_$(1)) $(LOADER_BAD)/$(1)/rtl/$(call loader_file,$(1))
	@test "$$(diff -r $(COMPACT_SRC)/rtl $(LOADER_BAD)/$(1)/rtl | grep -c '^>')" = $(call loader_lines,$(1)) \
	    || { echo "loader-bench-fails: FAIL, the fault $(1) was not made"; exit 1; }
	! RTL="$$(ls $(LOADER_BAD)/$(1)/rtl/*.sv)" LOADER_BUILD=$(LOADER_BAD)/$(1)/build \
	    bench/loader_run.sh > $(LOADER_BAD)/$(1)/run.log 2>&1
	@echo "fault $(1):"
	@grep -E "^test=|passed," $(LOADER_BAD)/$(1)/run.log | sed 's/^/    /'
endef

# Fail unless the run $(2) failed on the fault $(1) with a message that matches $(3)
define loader_caught
	@grep -qE "^$(2) +FAIL" $(LOADER_BAD)/$(1)/run.log \
	    || { echo "loader-bench-fails: FAIL, $(2) did not fail on the fault $(1)"; exit 1; }
	@grep -qE "BENCH FAIL: $(3)" "$(LOADER_BAD)/$(1)/build/$(2).log" \
	    || { echo "loader-bench-fails: FAIL, $(2) failed on the fault $(1) without naming its symptom"; exit 1; }
endef

loader-bench-fails: compact-src
	$(call loader_fault,rounding)
	$(call loader_caught,rounding,test=pyramid,pyramid: .* wrong words)
	$(call loader_fault,mid_restart)
	$(call loader_caught,mid_restart,test=mid_header,(pyramid: .* wrong words|result mismatch))
	$(call loader_fault,merge_reset)
	$(call loader_caught,merge_reset,test=core_reset,CU buffer (write|read) .* with the core in reset)
	$(call loader_fault,room)
	$(call loader_caught,room,test=collide$(loader_comma)seed=1,FIFO: cu_ready high after edge)
	$(call loader_fault,extra_enable)
	$(call loader_caught,extra_enable,test=accesses$(loader_comma)seed=2,accesses: )
	$(call loader_fault,reg_domain)
	$(call loader_caught,reg_domain,test=reg_reset,register reset .*results missing)
	$(call loader_fault,complete_early)
	$(call loader_caught,complete_early,test=pyramid,loader completion: half [01] marked complete while the loader held its CU)
	$(call loader_fault,push_twice)
	$(call loader_caught,push_twice,test=pyramid,loader FIFO: adjacent segments name word)
	@echo "loader-bench-fails: PASS, each fault failed the run that it was planted for"
