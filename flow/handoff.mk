# ============================================================================
# handoff.mk -- hand-off views of both levels and their check
# ============================================================================
include flow/common/kit.mk
include flow/common/stage.mk

HO         := $(BUILD)/handoff
HO_BB      := $(HO)/bloom_bank
HO_CL      := $(HO)/classifier
HO_CORNERS := SS TT FF
HO_MODES   := func shift

# ports that every view of a level must name
HO_PORTS_bloom_bank := clk probe_data filter_valid hit_data ctl_rdata scan_out
HO_PORTS_classifier := clk pclk hdr_data res_data apb_prdata scan_out

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The final files are read, never built from here, so that the hand-off never
# starts the flow: make signoff writes them. Each level's stamp fails on a
# missing input and changes when any input does.
HO_BB_INPUTS := $(BUILD)/bloom_bank/final.odb $(BUILD)/bloom_bank/final.gds $(BUILD)/bloom_bank/final.v \
                $(VIEWS)/bloom_bank.lef $(foreach corner,$(HO_CORNERS),$(VIEWS)/bloom_bank_$(corner).lib \
                  $(VIEWS)/bloom_bank_$(corner).spef)
# The top handed off is release 1.1's (HO_TOP = $(CL) hands off release 1.0's).
# Both were laid out against the copies of the partition's views in $(CL)/views.
HO_TOP       ?= $(CS)
HO_CL_INPUTS := $(HO_TOP)/final.odb $(HO_TOP)/final.gds $(HO_TOP)/final.v $(CL)/views/bloom_bank.lef \
                $(foreach corner,$(HO_CORNERS),$(VIEWS)/bloom_bank_$(corner).lib)

# $(call ho_inputs,FILES)
ho_inputs = for file in $(1); do test -s $$file || { echo "handoff: $$file is missing, run make signoff first"; exit 1; }; done

$(HO)/bloom_bank.sum: FORCE
	@$(call ho_inputs,$(HO_BB_INPUTS) $(VIEWS)/views.sum)
	@sha256sum --check --quiet $(VIEWS)/views.sum \
	  || { echo "handoff: the partition's views are older than its layout, run make bloom_bank_views"; exit 1; }
	$(call content_stamp,$(HO_BB_INPUTS) $(BB_SDC))

# The top was laid out against its own copies of the partition's views, which
# must still be the views handed off with the partition.
$(HO)/classifier.sum: FORCE
	@$(call ho_inputs,$(HO_CL_INPUTS))
	@for view in bloom_bank.lef bloom_bank_SS.lib bloom_bank_FF.lib; do \
	  cmp -s $(CL)/views/$$view $(VIEWS)/$$view \
	    || { echo "handoff: the top was built on another $$view than the partition's"; exit 1; }; \
	done
	$(call content_stamp,$(HO_CL_INPUTS) $(CL_SDC))

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# Layout, netlist and the views written for the top, copied as they are.
HO_BB_COPIES := $(HO_BB)/bloom_bank.gds $(HO_BB)/bloom_bank.v $(HO_BB)/bloom_bank.lef \
                $(foreach corner,$(HO_CORNERS),$(HO_BB)/bloom_bank_$(corner).lib $(HO_BB)/bloom_bank_$(corner).spef) \
                $(HO_BB)/bloom_bank_budget.sdc

$(HO_BB_COPIES) &: $(HO)/bloom_bank.sum
	@mkdir -p $(HO_BB)
	cp $(BUILD)/bloom_bank/final.gds $(HO_BB)/bloom_bank.gds
	cp $(BUILD)/bloom_bank/final.v $(HO_BB)/bloom_bank.v
	cp $(VIEWS)/bloom_bank.lef $(foreach corner,$(HO_CORNERS),$(VIEWS)/bloom_bank_$(corner).lib \
	  $(VIEWS)/bloom_bank_$(corner).spef) $(HO_BB)/
	cp $(BB_SDC) $(HO_BB)/bloom_bank_budget.sdc

$(HO_BB)/%: export FLOW_DESIGN     := bloom_bank
$(HO_BB)/%: export FLOW_BUILD      := $(abspath $(BUILD)/bloom_bank)
$(HO_BB)/%: export FLOW_PLATFORM   := $(KIT_PLATFORM)
$(HO_BB)/%: export FLOW_TECH_LEF   := $(KIT_TECH_LEF)
$(HO_BB)/%: export FLOW_CELL_LEFS  := $(KIT_CELL_LEFS)
$(HO_BB)/%: export FLOW_MACRO_LEFS := $(call kit_macro_views,lef,$(BB_MACROS))
$(HO_BB)/%: export FLOW_LIBS       := $(KIT_SLOW_LIBS)
$(HO_BB)/%: export FLOW_MACRO_LIBS := $(call kit_macro_views,lib,$(BB_MACROS))
$(HO_BB)/%: export FLOW_DONT_USE   := $(KIT_DONT_USE)
$(HO_BB)/%: export VIEW_CHECKPOINT := final

$(HO_BB)/bloom_bank_%.sdc: export VIEW_MODE = $*
$(HO_BB)/bloom_bank_%.sdc: export VIEW_SDC = $(abspath $(BB_SDC))
$(HO_BB)/bloom_bank_%.sdc: export VIEW_MODE_SDC = $(abspath $@)
$(HO_BB)/bloom_bank_func.sdc $(HO_BB)/bloom_bank_shift.sdc: $(HO_BB)/bloom_bank_%.sdc: $(HO)/bloom_bank.sum
	@mkdir -p $(HO_BB)
	$(call layout_stage,flow/views/constraints.tcl,$(HO)/logs/bloom_bank_$*.log,$@)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# Its abstract, timing model and extraction by the partition's own scripts,
# one session a corner, on the views of the partition at that corner.
$(HO_CL)/%: export FLOW_DESIGN     := classifier
$(HO_CL)/%: export FLOW_BUILD      := $(abspath $(HO_TOP))
$(HO_CL)/%: export FLOW_PLATFORM   := $(KIT_PLATFORM)
$(HO_CL)/%: export FLOW_TECH_LEF   := $(KIT_TECH_LEF)
$(HO_CL)/%: export FLOW_CELL_LEFS  := $(KIT_CELL_LEFS)
$(HO_CL)/%: export FLOW_MACRO_LEFS := $(CL_MACRO_LEFS)
$(HO_CL)/%: export FLOW_LIBS       := $(KIT_SLOW_LIBS)
$(HO_CL)/%: export FLOW_MACRO_LIBS := $(call kit_macro_views,lib,$(CL_MACROS)) $(abspath $(VIEWS)/bloom_bank_SS.lib)
$(HO_CL)/%: export FLOW_DONT_USE   := $(CL_DONT_USE)
$(HO_CL)/%: export VIEW_CHECKPOINT := final

$(HO_CL)/classifier.gds $(HO_CL)/classifier.v &: $(HO)/classifier.sum
	@mkdir -p $(HO_CL)
	cp $(HO_TOP)/final.gds $(HO_CL)/classifier.gds
	cp $(HO_TOP)/final.v $(HO_CL)/classifier.v

$(HO_CL)/classifier.lef: export VIEW_LEF = $(abspath $@)
$(HO_CL)/classifier.lef: $(HO)/classifier.sum
	@mkdir -p $(HO_CL)
	$(call layout_stage,flow/views/abstract.tcl,$(HO)/logs/classifier_abstract.log,$@)

$(HO)/classifier_views.sdc: $(HO)/classifier.sum
	grep -v '^\s*set_driving_cell' $(CL_SDC) > $@

# Either file of a corner may start its session.
HO_CL_TIMING := $(HO_CL)/classifier_%.lib $(HO_CL)/classifier_%.spef
$(HO_CL_TIMING): export FLOW_LIBS       = $(call kit_libs,$*)
$(HO_CL_TIMING): export FLOW_MACRO_LIBS = $(call kit_macro_views,lib,$(CL_MACROS)) $(abspath $(VIEWS)/bloom_bank_$*.lib)
$(HO_CL_TIMING): export VIEW_CORNER     = $*
$(HO_CL_TIMING): export VIEW_LIB        = $(abspath $(HO_CL)/classifier_$*.lib)
$(HO_CL_TIMING): export VIEW_SDC        = $(abspath $(HO)/classifier_views.sdc)
$(HO_CL_TIMING): $(HO)/classifier.sum $(HO)/classifier_views.sdc
	@mkdir -p $(HO_CL)
	$(call layout_stage,flow/views/timing.tcl,$(HO)/logs/classifier_timing_$*.log,$(HO_CL)/classifier_$*.lib \
	  $(HO_CL)/classifier_$*.spef)

$(HO_CL)/classifier_%.sdc: export VIEW_MODE = $*
$(HO_CL)/classifier_%.sdc: export VIEW_SDC = $(abspath $(CL_SDC))
$(HO_CL)/classifier_%.sdc: export VIEW_MODE_SDC = $(abspath $@)
$(HO_CL)/classifier_func.sdc $(HO_CL)/classifier_shift.sdc: $(HO_CL)/classifier_%.sdc: $(HO)/classifier.sum
	@mkdir -p $(HO_CL)
	$(call layout_stage,flow/views/constraints.tcl,$(HO)/logs/classifier_$*.log,$@)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# $(call ho_views,LEVEL): every file handed off for a level
ho_views = $(addprefix $(HO)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HO_CORNERS),_$(corner).lib _$(corner).spef) \
             $(foreach mode,$(HO_MODES),_$(mode).sdc) $(if $(filter bloom_bank,$(1)),_budget.sdc))

HO_VIEWS := $(call ho_views,bloom_bank) $(call ho_views,classifier)

# The check must also be seen to fail, on an empty, a truncated and a missing
# file, on a view that lacks ports, and on a fast view that carries the slow
# corner's delays (as one written with several corners loaded does), beside
# slow and typical views that are whole and ordered.
HO_BAD := $(HO)/bad
HO_BAD_CASES := $(addprefix tests/cases/handoff/,truncated.v bad.lef slow_view.lib typical_view.lib)
$(HO)/check_bad.pass: scripts/handoff_check $(HO_BAD_CASES)
	@mkdir -p $(HO_BAD)
	rm -f $@ $(HO_BAD)/bloom_bank.gds
	: > $(HO_BAD)/bloom_bank_SS.lib
	! scripts/handoff_check --design bloom_bank --ports "$(HO_PORTS_bloom_bank)" \
	  $(HO_BAD)/bloom_bank_SS.lib tests/cases/handoff/truncated.v tests/cases/handoff/bad.lef \
	  $(HO_BAD)/bloom_bank.gds > $(HO)/check_bad.log
	grep -q "bloom_bank_SS.lib: empty" $(HO)/check_bad.log
	grep -q "truncated.v: truncated" $(HO)/check_bad.log
	grep -q "bad.lef: no port hit_data" $(HO)/check_bad.log
	grep -q "bloom_bank.gds: missing" $(HO)/check_bad.log
	@mkdir -p $(HO_BAD)/corners
	cp tests/cases/handoff/slow_view.lib $(HO_BAD)/corners/bloom_bank_SS.lib
	cp tests/cases/handoff/typical_view.lib $(HO_BAD)/corners/bloom_bank_TT.lib
	cp tests/cases/handoff/slow_view.lib $(HO_BAD)/corners/bloom_bank_FF.lib
	! scripts/handoff_check --design bloom_bank --ports "$(HO_PORTS_bloom_bank)" \
	  $(addprefix $(HO_BAD)/corners/bloom_bank_,SS.lib TT.lib FF.lib) >> $(HO)/check_bad.log
	grep -q "corners/bloom_bank_FF.lib: 12 of 12 clock arcs not faster than at TT" $(HO)/check_bad.log
	test "$$(grep -c 'FAIL $(HO_BAD)/corners/' $(HO)/check_bad.log)" = 1
	touch $@

.PHONY: handoff_views handoff_check_bad
handoff_check_bad: $(HO)/check_bad.pass

handoff_views: $(HO_VIEWS) $(HO)/check_bad.pass
	scripts/handoff_check --design bloom_bank --ports "$(HO_PORTS_bloom_bank)" $(call ho_views,bloom_bank)
	scripts/handoff_check --design classifier --ports "$(HO_PORTS_classifier)" $(call ho_views,classifier)
	@ls -l $(HO_VIEWS) | awk '{ printf "%12d  %s\n", $$5, $$NF }'
