# ============================================================================
# checks.mk -- the project's own checks beside sign-off
# ============================================================================
# The release 1.1 checks run this file again in a sub-make with CHECKS and
# the top's inputs on the command line, so the guard has a name of its own.
ifndef CHECKS_MK
CHECKS_MK := 1

include flow/common/kit.mk
include tools/checks.mk

CHECKS       := $(BUILD)/checks
CHECK_PYTHON ?= python3 -B
CHECK_CASES  := tests/cases/checks

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# CHECK_STAGE = final or placed takes every layout and netlist from that
# stage. Left empty, each is the final one where it exists, else the placed
# one. None of them is a prerequisite, so that a check never starts the
# flow: a missing input fails the check.
CHECK_STAGE ?=
check_pick   = $(if $(filter final,$(CHECK_STAGE)),$(1),$(if $(filter placed,$(CHECK_STAGE)),$(2),$(firstword $(wildcard $(1)) $(2))))

CHECK_BANK_NETLIST ?= $(call check_pick,$(BUILD)/bloom_bank/final.v,$(BUILD)/bloom_bank/7_placed.v)
CHECK_BANK_DEF     ?= $(call check_pick,$(BUILD)/bloom_bank/final.def,$(BUILD)/bloom_bank/7_placed.def)
CHECK_TOP_DEF      ?= $(call check_pick,$(BUILD)/classifier/final.def,$(BUILD)/classifier/7_placed.def)

# The top's placed stage writes no netlist, so one is written from its DEF.
CHECK_TOP_FROM_DEF := $(CHECKS)/netlists/classifier_$(basename $(notdir $(CHECK_TOP_DEF))).v
CHECK_TOP_NETLIST  ?= $(call check_pick,$(BUILD)/classifier/final.v,$(CHECK_TOP_FROM_DEF))

CHECK_SLVT_LEF  := $(KIT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CHECK_CELL_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(filter-out $(KIT_CELL_LEFS),$(CHECK_SLVT_LEF))
CHECK_BANK_LEFS := $(CHECK_CELL_LEFS) $(call kit_macro_views,lef,fakeram_256x64 fakeram_256x128)
CHECK_TOP_LEFS  := $(CHECK_CELL_LEFS) $(call kit_macro_views,lef,fakeram7_2048x39 fakeregfile_64x64) \
                   $(BUILD)/classifier/views/bloom_bank.lef

CHECK_TOP_RTL  := $(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("designs/classifier.json"))["files"]))')
CHECK_BANK_RTL := $(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("designs/bloom_bank.json"))["files"]))')
CHECK_MACRO_MODELS := $(wildcard rtl/macro_models/*.v)

# $(call check_inputs,NAME,FILES): a FAIL line for the first missing input
check_inputs = for file in $(2); do test -s $$file || { echo "$(1): FAIL (cannot run: $$file is missing)"; exit 1; }; done

# $(call check_file_list,LIST,FILES...): a simulator file list of absolute paths
# after the cell models
define check_file_list
	@{ cat $(CHECKS)/cells/models.f; printf '%s\n' $(foreach file,$(2),$(if $(filter -I% +%,$(file)),$(file),$(abspath $(file)))); } > $(1)
endef

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Run-time copies of the kit's RVT models, renamed for each flavour. Flop and
# latch outputs get 10 ps, so that a flop behind a zero-delay clock gate takes
# the data from before the edge, not what another flop launched on it.
CHECK_CELL_MODELS := $(wildcard $(KIT_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
                     $(KIT_PLATFORM)/verilog/stdcell/empty.v

$(CHECKS)/cells/models.f: $(CHECK_CELL_MODELS) signoff/checks.mk
	@mkdir -p $(@D)
	@rm -f $@
	@for tag in R L SL; do \
	  for model in $(CHECK_CELL_MODELS); do \
	    copy=$(abspath $(@D))/$$(basename $$model .v)_$$tag.v; \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$tag/g" \
	        -e 's/buf (\(QN\?\), \(int_fwire_IQN\?\));/buf #(0.01) (\1, \2);/' $$model > $$copy; \
	    echo "-v $$copy" >> $@; \
	  done; \
	done

# ----------------------------------------------------------------------------
# Top netlist from its DEF
# ----------------------------------------------------------------------------
# Rewritten when the DEF is newer, tested in the recipe rather than by make,
# and only while the checks read it.
.PHONY: check_top_netlist
check_top_netlist:
ifeq ($(CHECK_TOP_NETLIST),$(CHECK_TOP_FROM_DEF))
	@$(call check_inputs,check_top_netlist,$(CHECK_TOP_DEF) $(CHECK_TOP_LEFS))
	@mkdir -p $(dir $(CHECK_TOP_FROM_DEF))
	@if [ ! -s $(CHECK_TOP_FROM_DEF) -o $(CHECK_TOP_DEF) -nt $(CHECK_TOP_FROM_DEF) ]; then \
	  echo "netlist: $(CHECK_TOP_DEF) -> $(CHECK_TOP_FROM_DEF)"; \
	  CHECK_LEFS="$(CHECK_TOP_LEFS)" CHECK_DEF=$(CHECK_TOP_DEF) CHECK_NETLIST=$(CHECK_TOP_FROM_DEF).new \
	  $(call check_layout,signoff/checks/def_netlist.tcl,$(CHECK_TOP_FROM_DEF).log) \
	    || { tail -5 $(CHECK_TOP_FROM_DEF).log; echo "check_top_netlist: FAIL (no netlist from $(CHECK_TOP_DEF))"; exit 1; }; \
	  mv $(CHECK_TOP_FROM_DEF).new $(CHECK_TOP_FROM_DEF); \
	fi
endif

# ============================================================================
# 1. Scan shift
# ============================================================================
# $(call check_scan_prepare,NAME,TOP,CHAINS,NETLISTS): chains traced in the
# netlists, then a shift simulation with the SRAM models
define check_scan_prepare
	@$(call check_inputs,check_scan $(2),$(4))
	@rm -rf $(CHECKS)/scan/$(1) && mkdir -p $(CHECKS)/scan/$(1)
	@$(CHECK_PYTHON) signoff/checks/scan_shift.py prepare --top $(2) --chains $(3) --netlist $(4) \
	  --out $(CHECKS)/scan/$(1) --clock clk --clock pclk \
	  --high scan_en --high scan_mode --high rst_n --high presetn
	$(call check_file_list,$(CHECKS)/scan/$(1)/files.f,$(4) $(CHECK_MACRO_MODELS) -I$(abspath $(CHECKS)/scan/$(1)) signoff/checks/scan_shift_tb.sv)
	@$(call check_simulate,$(CHECKS)/scan/$(1)/files.f,scan_shift_tb,$(CHECKS)/scan/$(1)/simulation.log) \
	  || { tail -20 $(CHECKS)/scan/$(1)/simulation.log; echo "check_scan $(2): FAIL (the simulation stopped)"; exit 1; }
endef

.PHONY: check_scan check_scan_bloom_bank check_scan_classifier
check_scan: check_scan_bloom_bank check_scan_classifier

check_scan_bloom_bank: $(CHECKS)/cells/models.f
	$(call check_scan_prepare,bloom_bank,bloom_bank,4,$(CHECK_BANK_NETLIST))
	@$(CHECK_PYTHON) signoff/checks/scan_shift.py judge --out $(CHECKS)/scan/bloom_bank

check_scan_classifier: $(CHECKS)/cells/models.f check_top_netlist
	$(call check_scan_prepare,classifier,classifier,9,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	@$(CHECK_PYTHON) signoff/checks/scan_shift.py judge --out $(CHECKS)/scan/classifier

# ============================================================================
# 2. Control outputs after reset
# ============================================================================
# $(call check_reset_x_files,NAME,RTL)
define check_reset_x_files
	@mkdir -p $(CHECKS)/reset_x
	$(call check_file_list,$(CHECKS)/reset_x/$(1).f,$(2) $(CHECK_MACRO_MODELS) -I$(abspath signoff/checks) signoff/checks/reset_x_$(1)_tb.sv)
endef

.PHONY: check_reset_x check_reset_x_bloom_bank check_reset_x_classifier
check_reset_x: check_reset_x_bloom_bank check_reset_x_classifier

check_reset_x_bloom_bank check_reset_x_classifier: check_reset_x_%: $(CHECKS)/cells/models.f
	$(call check_reset_x_files,$*,$(if $(filter classifier,$*),$(CHECK_TOP_RTL),$(CHECK_BANK_RTL)))
	@$(call check_simulate,$(CHECKS)/reset_x/$*.f,reset_x_$*_tb,$(CHECKS)/reset_x/$*.log) \
	  || { tail -20 $(CHECKS)/reset_x/$*.log; grep -q "^check_reset_x" $(CHECKS)/reset_x/$*.log \
	       || echo "check_reset_x $*: FAIL (the simulation stopped)"; exit 1; }
	@grep "^check_reset_x $*: PASS" $(CHECKS)/reset_x/$*.log

# ============================================================================
# 3. Probe latency
# ============================================================================
CHECK_LATENCY_HARNESS := -I$(abspath signoff/checks) signoff/checks/probe_latency_tb.sv

# $(call check_latency_run,NAME,SOURCE ARGUMENTS,FILES): probe points, then the
# simulation; the log of stages goes to the judge
define check_latency_run
	@rm -rf $(CHECKS)/probe_latency/$(1) && mkdir -p $(CHECKS)/probe_latency/$(1)
	@$(CHECK_PYTHON) signoff/checks/probe_latency.py points $(2) --out $(CHECKS)/probe_latency/$(1)/probe_points.svh
	$(call check_file_list,$(CHECKS)/probe_latency/$(1)/files.f,$(3) $(CHECK_MACRO_MODELS) $(CHECK_LATENCY_HARNESS) -I$(abspath $(CHECKS)/probe_latency/$(1)) +log=$(abspath $(CHECKS)/probe_latency/$(1)/stages.log))
	@$(call check_simulate,$(CHECKS)/probe_latency/$(1)/files.f,probe_latency_tb,$(CHECKS)/probe_latency/$(1)/simulation.log) \
	  || { tail -20 $(CHECKS)/probe_latency/$(1)/simulation.log; echo "check_probe_latency $(1): FAIL (the simulation stopped)"; exit 1; }
endef

.PHONY: check_probe_latency check_probe_latency_rtl
check_probe_latency: $(CHECKS)/cells/models.f check_top_netlist
	@$(call check_inputs,check_probe_latency,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	$(call check_latency_run,netlist,--netlist $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST),$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	@$(CHECK_PYTHON) signoff/checks/probe_latency.py judge --log $(CHECKS)/probe_latency/netlist/stages.log \
	  --name "$(CHECK_TOP_NETLIST) with $(CHECK_BANK_NETLIST)"

# the same on the RTL, as a reference for the harness
check_probe_latency_rtl: $(CHECKS)/cells/models.f
	$(call check_latency_run,rtl,--rtl,$(CHECK_TOP_RTL))
	@$(CHECK_PYTHON) signoff/checks/probe_latency.py judge --log $(CHECKS)/probe_latency/rtl/stages.log --name RTL

# ============================================================================
# 4. SLVT share
# ============================================================================
.PHONY: check_slvt
check_slvt: check_top_netlist
	@$(CHECK_PYTHON) signoff/checks/slvt_share.py --top bloom_bank --netlist $(CHECK_BANK_NETLIST)
	@$(CHECK_PYTHON) signoff/checks/slvt_share.py --top classifier --netlist $(CHECK_TOP_NETLIST)

# ============================================================================
# 5. Flat timing
# ============================================================================
# With signoff's parasitics of both levels, each level's netlist is the one
# that signoff wrote beside them, so that the names agree.
CHECK_TOP_SIGNOFF  ?= $(BUILD)/signoff/classifier
CHECK_BANK_SIGNOFF ?= $(BUILD)/signoff/bloom_bank
check_spef = $(firstword $(wildcard $(1)/parasitics/$(2).spef $(1)/parasitics/$(3).spef))

CHECK_TOP_SPEF_SS  ?= $(call check_spef,$(CHECK_TOP_SIGNOFF),SS,slow)
CHECK_TOP_SPEF_FF  ?= $(call check_spef,$(CHECK_TOP_SIGNOFF),FF,fast)
CHECK_BANK_SPEF_SS ?= $(call check_spef,$(CHECK_BANK_SIGNOFF),SS,slow)
CHECK_BANK_SPEF_FF ?= $(call check_spef,$(CHECK_BANK_SIGNOFF),FF,fast)

CHECK_FLAT_TOP_NETLIST  ?= $(if $(CHECK_TOP_SPEF_SS),$(CHECK_TOP_SIGNOFF)/layout/final.v,$(CHECK_TOP_NETLIST))
CHECK_FLAT_BANK_NETLIST ?= $(if $(CHECK_BANK_SPEF_SS),$(CHECK_BANK_SIGNOFF)/layout/final.v,$(CHECK_BANK_NETLIST))

# Clocks are propagated through the trees of final netlists, and ideal on
# placed ones, which have no tree yet.
CHECK_FLAT_TREES ?= $(if $(filter %7_placed.v,$(CHECK_FLAT_TOP_NETLIST) $(CHECK_FLAT_BANK_NETLIST)),0,1)

# every flavour's cells, then the SRAMs, which have a typical view only
check_libs = $(sort $(call kit_libs,$(1)) $(subst _RVT_,_SLVT_,$(filter %_RVT_$(1)_%,$(call kit_libs,$(1)))))
CHECK_MACRO_LIBS := $(call kit_macro_views,lib,fakeram_256x64 fakeram_256x128 fakeram7_2048x39 fakeregfile_64x64)
CHECK_FLAT_SDC   ?= constraints/classifier_flat.sdc

# $(call check_flat_run,MODE,CORNER,SDC,DIR): one session; a failure is noted in
# DIR/failed and the next session still runs
define check_flat_run
	@SIGNOFF_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_REPORTS=$(4) \
	CHECK_LIBS="$(call check_libs,$(2))" CHECK_MACRO_LIBS="$(CHECK_MACRO_LIBS)" \
	CHECK_TOP_NETLIST=$(CHECK_FLAT_TOP_NETLIST) CHECK_BANK_NETLIST=$(CHECK_FLAT_BANK_NETLIST) \
	CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_$(2)) CHECK_BANK_SPEF=$(CHECK_BANK_SPEF_$(2)) \
	CHECK_BANK_INSTANCES="$(foreach bank,0 1 2 3 4 5 6 7,u_bank$(bank))" CHECK_TREES=$(CHECK_FLAT_TREES) \
	$(call check_layout,signoff/checks/flat_timing.tcl,$(4)/$(1)_$(2).log) || echo $(1)_$(2) >> $(4)/failed
	@grep -h "^check_flat_timing" $(4)/$(1)_$(2).log \
	  || { tail -5 $(4)/$(1)_$(2).log; echo "check_flat_timing $(1) $(2): FAIL (the timer stopped)"; }
endef

.PHONY: check_flat_timing
check_flat_timing: check_top_netlist
	@$(call check_inputs,check_flat_timing,$(CHECK_FLAT_TOP_NETLIST) $(CHECK_FLAT_BANK_NETLIST))
	@rm -rf $(CHECKS)/flat_timing && mkdir -p $(CHECKS)/flat_timing
	@echo "flat timing: $(CHECK_FLAT_TOP_NETLIST) with $(CHECK_FLAT_BANK_NETLIST)"
	@echo "parasitics: $(or $(strip $(CHECK_TOP_SPEF_SS) $(CHECK_TOP_SPEF_FF) $(CHECK_BANK_SPEF_SS) $(CHECK_BANK_SPEF_FF)),none yet)"
	$(call check_flat_run,func,SS,$(CHECK_FLAT_SDC),$(CHECKS)/flat_timing)
	$(call check_flat_run,func,FF,$(CHECK_FLAT_SDC),$(CHECKS)/flat_timing)
	$(call check_flat_run,shift,SS,$(CHECK_FLAT_SDC),$(CHECKS)/flat_timing)
	$(call check_flat_run,shift,FF,$(CHECK_FLAT_SDC),$(CHECKS)/flat_timing)
	@if [ -e $(CHECKS)/flat_timing/failed ]; then \
	  echo "check_flat_timing: FAIL ($$(tr '\n' ' ' < $(CHECKS)/flat_timing/failed)failed)"; exit 1; fi
	@echo "check_flat_timing: PASS (func and shift at SS and FF)"

# ============================================================================
# 6. Utilization, channels and final floorplans
# ============================================================================
# $(call check_channels_run,BANK DEF,TOP DEF)
check_channels_run = $(CHECK_PYTHON) signoff/checks/channels.py \
  --bank-def $(1) --bank-settings flow/bloom_bank/settings.tcl --bank-lef $(CHECK_BANK_LEFS) \
  --top-def $(2) --top-settings flow/classifier/settings.tcl --top-lef $(CHECK_TOP_LEFS)

.PHONY: check_channels
check_channels:
	@$(call check_inputs,check_channels,$(CHECK_BANK_DEF) $(CHECK_TOP_DEF))
	@$(call check_channels_run,$(CHECK_BANK_DEF),$(CHECK_TOP_DEF))

# ============================================================================
# 7. Port budgets
# ============================================================================
# The same netlists and parasitics as the flat timing check, and the top's
# layout beside them for the instances' orientations. Both levels' parasitics
# must exist, since the shares are wire delays.
CHECK_BUDGET_SDC     ?= constraints/bloom_bank.sdc
CHECK_BUDGET_TOP_DEF ?= $(if $(CHECK_TOP_SPEF_SS),$(CHECK_TOP_SIGNOFF)/layout/final.def,$(CHECK_TOP_DEF))
CHECK_BUDGET_SPEFS    = $(foreach level,TOP BANK,$(foreach corner,SS FF,$(or $(CHECK_$(level)_SPEF_$(corner)),$(CHECK_$(level)_SIGNOFF)/parasitics/$(corner).spef)))

# CHECK_BUDGET_SCALE multiplies every late bound, the top's share of the
# period, and 0.8 is a budget cut by 20%.
CHECK_BUDGET_SCALE ?= 1

# $(call check_budget_run,MODE,CORNER,DIR): one session, whose table the
# judge reads; a session that stops leaves no table
define check_budget_run
	@SIGNOFF_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(CHECK_FLAT_SDC) CHECK_BUDGET_SDC=$(CHECK_BUDGET_SDC) \
	CHECK_TABLE=$(3)/$(1)_$(2).tsv CHECK_LIBS="$(call check_libs,$(2))" CHECK_MACRO_LIBS="$(CHECK_MACRO_LIBS)" \
	CHECK_TOP_NETLIST=$(CHECK_FLAT_TOP_NETLIST) CHECK_BANK_NETLIST=$(CHECK_FLAT_BANK_NETLIST) \
	CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_$(2)) CHECK_BANK_SPEF=$(CHECK_BANK_SPEF_$(2)) \
	CHECK_BANK_INSTANCES="$(foreach bank,0 1 2 3 4 5 6 7,u_bank$(bank))" CHECK_TREES=$(CHECK_FLAT_TREES) \
	$(call check_layout,signoff/checks/port_budgets.tcl,$(3)/$(1)_$(2).log) \
	  || { tail -3 $(3)/$(1)_$(2).log; echo "check_port_budgets $(1) $(2): FAIL (the timer stopped)"; }
	@grep -h "^port budgets" $(3)/$(1)_$(2).log || true
endef

# $(call check_budget_judge,DIR,RUNS,SCALE)
check_budget_judge = $(CHECK_PYTHON) signoff/checks/port_budgets.py --tables $(1) --runs $(2) \
                     --netlist $(CHECK_FLAT_BANK_NETLIST) --def $(CHECK_BUDGET_TOP_DEF) --scale $(3)

.PHONY: check_port_budgets
check_port_budgets:
	@$(call check_inputs,check_port_budgets,$(CHECK_FLAT_TOP_NETLIST) $(CHECK_FLAT_BANK_NETLIST) $(CHECK_BUDGET_SPEFS) $(CHECK_BUDGET_TOP_DEF))
	@rm -rf $(CHECKS)/port_budgets && mkdir -p $(CHECKS)/port_budgets
	@echo "port budgets: $(CHECK_FLAT_TOP_NETLIST) with $(CHECK_FLAT_BANK_NETLIST)"
	$(call check_budget_run,func,SS,$(CHECKS)/port_budgets)
	$(call check_budget_run,func,FF,$(CHECKS)/port_budgets)
	$(call check_budget_run,shift,SS,$(CHECKS)/port_budgets)
	$(call check_budget_run,shift,FF,$(CHECKS)/port_budgets)
	@$(call check_budget_judge,$(CHECKS)/port_budgets,func_SS func_FF shift_SS shift_FF,$(CHECK_BUDGET_SCALE))

# ============================================================================
# All checks
# ============================================================================
# Each check runs even when one before it failed, and the target fails at
# the end if any did.
CHECK_ALL := check_scan check_reset_x check_probe_latency check_slvt check_flat_timing check_channels \
             check_port_budgets

.PHONY: check_all
check_all:
	@failed=""; \
	for check in $(CHECK_ALL); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f signoff/checks.mk $$check \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check_all: FAIL (failed:$$failed)"; exit 1; fi; \
	echo "check_all: PASS ($(words $(CHECK_ALL)) checks)"

# ============================================================================
# Self-test: every check seen to fail
# ============================================================================
# Each step passes only if its check fails on the bad input in
# tests/cases/checks and prints its FAIL line.
CHECK_SELFTEST     := $(CHECKS)/selftest
CHECK_BAD_BANK_RTL := $(filter-out rtl/bloom_bank.sv,$(CHECK_BANK_RTL)) $(CHECK_CASES)/reset_x_bad_bank.sv
CHECK_BAD_LINK_RTL := $(filter-out rtl/bank_link.sv,$(CHECK_TOP_RTL)) $(CHECK_CASES)/probe_latency_bad_link.sv

.PHONY: check_selftest
check_selftest: $(CHECKS)/cells/models.f check_top_netlist
	@rm -rf $(CHECK_SELFTEST) && mkdir -p $(CHECK_SELFTEST)

	@echo "== scan: a chain with one flop out of shift"
	$(call check_scan_prepare,bad_scan,bloom_bank,4,$(CHECK_CASES)/scan_bad_bank.v)
	@! $(CHECK_PYTHON) signoff/checks/scan_shift.py judge --out $(CHECKS)/scan/bad_scan > $(CHECK_SELFTEST)/scan.log
	@cat $(CHECK_SELFTEST)/scan.log
	@grep -q "^check_scan bloom_bank: FAIL" $(CHECK_SELFTEST)/scan.log

	@echo "== reset: a partition with a register left out of reset"
	$(call check_file_list,$(CHECK_SELFTEST)/reset_x.f,$(CHECK_BAD_BANK_RTL) $(CHECK_MACRO_MODELS) signoff/checks/reset_x_bloom_bank_tb.sv)
	@! $(call check_simulate,$(CHECK_SELFTEST)/reset_x.f,reset_x_bloom_bank_tb,$(CHECK_SELFTEST)/reset_x.log)
	@grep "^check_reset_x bloom_bank: FAIL" $(CHECK_SELFTEST)/reset_x.log

	@echo "== probe latency: a bank_link with a second inbound register"
	$(call check_latency_run,bad_link,--rtl,$(CHECK_BAD_LINK_RTL))
	@! $(CHECK_PYTHON) signoff/checks/probe_latency.py judge --log $(CHECKS)/probe_latency/bad_link/stages.log \
	  --name "RTL with the bad bank_link" > $(CHECK_SELFTEST)/probe_latency.log
	@tail -3 $(CHECK_SELFTEST)/probe_latency.log
	@grep -q "^check_probe_latency .*: FAIL" $(CHECK_SELFTEST)/probe_latency.log

	@echo "== SLVT: a netlist with two SLVT cells of three"
	@! $(CHECK_PYTHON) signoff/checks/slvt_share.py --top bloom_bank --netlist $(CHECK_CASES)/slvt_bad.v > $(CHECK_SELFTEST)/slvt.log
	@grep "^check_slvt bloom_bank: FAIL" $(CHECK_SELFTEST)/slvt.log

	@echo "== flat timing: 1 ns of setup uncertainty on clk"
	@$(call check_inputs,check_flat_timing,$(CHECK_FLAT_TOP_NETLIST) $(CHECK_FLAT_BANK_NETLIST))
	$(call check_flat_run,func,SS,$(CHECK_CASES)/flat_timing_bad.sdc,$(CHECK_SELFTEST))
	@grep -q "^check_flat_timing func SS: FAIL" $(CHECK_SELFTEST)/func_SS.log

	@echo "== channels: a partition over 52%, a 20 um channel and a top of 2.2:1"
	@! $(call check_channels_run,$(CHECK_CASES)/channels_bad_bank.def,$(CHECK_CASES)/channels_bad_top.def) \
	  > $(CHECK_SELFTEST)/channels.log
	@grep "^check_channels: FAIL" $(CHECK_SELFTEST)/channels.log
	@grep -q "^FAULT floorplan_check_top: outline: 2.214:1, not within 2% of 4:1" $(CHECK_SELFTEST)/channels.log

	@echo "== channels: a final partition with an SRAM turned, a cell in a keep-out, a wire on M6, a cut chain"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f signoff/checks.mk check_channels_bad

	@echo "== port budgets: the late bounds cut by 20%"
	@$(call check_inputs,check_port_budgets,$(CHECK_FLAT_TOP_NETLIST) $(CHECK_FLAT_BANK_NETLIST) $(CHECK_BUDGET_SPEFS) $(CHECK_BUDGET_TOP_DEF))
	$(call check_budget_run,func,SS,$(CHECK_SELFTEST))
	@! $(call check_budget_judge,$(CHECK_SELFTEST),func_SS,0.8) > $(CHECK_SELFTEST)/port_budgets.log
	@grep "^check_port_budgets: FAIL" $(CHECK_SELFTEST)/port_budgets.log

	@echo "check_selftest: PASS (every check failed on its bad input)"

# The current final partition with four floorplan faults, beside the
# current top. Its utilization and the channels stay as they are, so the
# floorplan faults alone must fail the check.
CHECK_BAD_FINAL := $(CHECKS)/channels_bad_final

.PHONY: check_channels_bad
check_channels_bad:
	@$(call check_inputs,check_channels_bad,$(CHECK_BANK_DEF) $(CHECK_TOP_DEF))
	@rm -rf $(CHECK_BAD_FINAL) && mkdir -p $(CHECK_BAD_FINAL)
	@$(CHECK_PYTHON) $(CHECK_CASES)/channels_bad_final.py --def $(CHECK_BANK_DEF) --out $(CHECK_BAD_FINAL)/bloom_bank.def
	@! $(call check_channels_run,$(CHECK_BAD_FINAL)/bloom_bank.def,$(CHECK_TOP_DEF)) > $(CHECK_BAD_FINAL)/channels.log
	@grep "^FAULT" $(CHECK_BAD_FINAL)/channels.log
	@grep -q "^FAULT floorplan_check: macro .*: orientation MX" $(CHECK_BAD_FINAL)/channels.log
	@grep -q "^FAULT floorplan_check: 1 cells in macro keep-outs" $(CHECK_BAD_FINAL)/channels.log
	@grep -q "^FAULT floorplan_check: 1 nets routed above M5 (on M6)" $(CHECK_BAD_FINAL)/channels.log
	@grep -q "^FAULT floorplan_check: chain 2: " $(CHECK_BAD_FINAL)/channels.log
	@test $$(grep -c "^FAULT" $(CHECK_BAD_FINAL)/channels.log) -eq 4
	@grep "^check_channels: FAIL" $(CHECK_BAD_FINAL)/channels.log

endif
