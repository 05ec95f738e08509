# ============================================================================
# checks_crossing.mk -- held data across the APB handshake
# ============================================================================
# The top testbench with tb/crossing_checks.sv bound into apb_port and
# control_engine, in the simulator. Sign-off's bench may not reach inside the
# design, so these assertions run here only. The design file names the RTL
# and the bench: release 2.0's patched copy by default, and
# CROSSING_DESIGN=designs/classifier.json for the frozen sources. Runs start
# from the project's root, where the bench finds its cases.
CROSSING_DESIGN ?= designs/classifier_stats.json
CROSSING_RUNS   := handshake core_reset apb_reset reset_spacing
CROSSING        := $(CHECKS)/crossing

crossing_field = $(shell python3 -B -c 'import json; d = json.load(open("$(CROSSING_DESIGN)")); print(" ".join($(1)))')

CROSSING_RTL   = $(call crossing_field,d["files"])
CROSSING_BENCH = $(call crossing_field,d["bench"]["files"])
CROSSING_TOP   = $(call crossing_field,[d["bench"]["top"]])

# $(call crossing_runs,CHECK,WHAT): every run of CHECK and then the
# verdict, so that one failed run does not hide the others
define crossing_runs
	@failed=""; \
	for run in $(CROSSING_RUNS); do \
	  $(MAKE) --no-print-directory $(1)_$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL (failed:$$failed)"; exit 1; fi; \
	echo "$(1): PASS ($(words $(CROSSING_RUNS)) runs on $(CROSSING_DESIGN)$(2))"
endef

# $(call crossing_simulation,CHECK,FOLDER,MORE): run $* with the bound
# assertions and the files and plusarguments MORE, in FOLDER/$*; the bench
# must pass
define crossing_simulation
	@$(call check_inputs,$(1) $*,$(CROSSING_RTL) $(CROSSING_BENCH))
	@rm -rf $(2)/$* && mkdir -p $(2)/$*
	$(call check_file_list,$(2)/$*/files.f,$(CROSSING_RTL) $(CHECK_MACRO_MODELS) $(CROSSING_BENCH) \
	  tb/crossing_checks.sv $(3) +test=$*)
	@( $(call simulate,$(2)/$*/files.f,$(CROSSING_TOP),1,$(2)/$*/simulation.log) ) \
	  || { grep -h "^ERROR\|^BENCH" $(2)/$*/simulation.log | head -20; \
	       echo "$(1) $*: FAIL (see $(2)/$*/simulation.log)"; exit 1; }
	@grep -q "^BENCH PASS" $(2)/$*/simulation.log \
	  || { grep -h "^ERROR\|^BENCH" $(2)/$*/simulation.log | head -20; \
	       echo "$(1) $*: FAIL (the bench did not pass)"; exit 1; }
endef

.PHONY: check_crossing
check_crossing:
	$(call crossing_runs,check_crossing,)

.PHONY: $(addprefix check_crossing_,$(CROSSING_RUNS))
$(addprefix check_crossing_,$(CROSSING_RUNS)): check_crossing_%: $(CHECKS)/cells/models.f $(CS_SRC)/patched
	$(call crossing_simulation,check_crossing,$(CROSSING),)
	@echo "check_crossing $*: PASS"

# ----------------------------------------------------------------------------
# Synchronizers that resolve one edge late
# ----------------------------------------------------------------------------
# The same runs with tb/sync_skew.sv bound in as well, which holds back half
# of the changes that a synchronizer's first flop or a reset catcher takes
# just after its input changed, each synchronizer on its own. The bench's
# checks and the held-data assertions stay as they are.
SKEW_PERCENT ?= 50
SKEW         := $(CHECKS)/crossing_skew

.PHONY: check_crossing_skew
check_crossing_skew:
	$(call crossing_runs,check_crossing_skew,$(comma) $(SKEW_PERCENT)% held back)

.PHONY: $(addprefix check_crossing_skew_,$(CROSSING_RUNS))
$(addprefix check_crossing_skew_,$(CROSSING_RUNS)): check_crossing_skew_%: $(CHECKS)/cells/models.f $(CS_SRC)/patched
	$(call crossing_simulation,check_crossing_skew,$(SKEW),tb/sync_skew.sv +sync_skew=$(SKEW_PERCENT))
	@grep -q "^sync_skew: held back" $(SKEW)/$*/simulation.log \
	  || { echo "check_crossing_skew $*: FAIL (no count of held-back changes)"; exit 1; }
	@! grep -q "^sync_skew: held back request 0, port copy 0," $(SKEW)/$*/simulation.log \
	  || { echo "check_crossing_skew $*: FAIL (the core side's synchronizers were never held back)"; exit 1; }
	@grep -h "^sync_skew: held back" $(SKEW)/$*/simulation.log
	@echo "check_crossing_skew $*: PASS"

# ----------------------------------------------------------------------------
# Reset spacing seen to matter
# ----------------------------------------------------------------------------
# The reset_spacing run with its second core reset falling after the second
# pclk edge since rst_n rose, in place of the fifth that the interface
# description, section 6.1, requires. The bench must fail on a write that
# ended with apb_pslverr and still took effect, so that the run is seen to
# catch what the limit prevents.
RESET_SPACING_BAD := $(CHECKS)/reset_spacing_bad

.PHONY: check_reset_spacing_bad
check_reset_spacing_bad: $(CHECKS)/cells/models.f $(CS_SRC)/patched
	@$(call check_inputs,check_reset_spacing_bad,$(CROSSING_RTL) $(CROSSING_BENCH))
	@rm -rf $(RESET_SPACING_BAD) && mkdir -p $(RESET_SPACING_BAD)
	$(call check_file_list,$(RESET_SPACING_BAD)/files.f,$(CROSSING_RTL) $(CHECK_MACRO_MODELS) $(CROSSING_BENCH) \
	  +test=reset_spacing +reset_gap_edges=2)
	@( $(call simulate,$(RESET_SPACING_BAD)/files.f,$(CROSSING_TOP),1,$(RESET_SPACING_BAD)/simulation.log) ) \
	  || { echo "check_reset_spacing_bad: FAIL (the simulation did not run to its end)"; exit 1; }
	@grep -q "^BENCH FAIL" $(RESET_SPACING_BAD)/simulation.log \
	  || { echo "check_reset_spacing_bad: FAIL (the bench did not fail with the second reset after R+2)"; exit 1; }
	@grep -q "^ERROR .* after the DATA3 write .* ended with apb_pslverr$$" $(RESET_SPACING_BAD)/simulation.log \
	  || { echo "check_reset_spacing_bad: FAIL (no write that ended with apb_pslverr was seen to take effect)"; exit 1; }
	@grep -h "^ERROR\|^BENCH" $(RESET_SPACING_BAD)/simulation.log | head -5
	@echo "check_reset_spacing_bad: PASS (the reset_spacing run fails with the second reset after R+2)"
