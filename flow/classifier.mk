# ============================================================================
# classifier.mk -- partition views and the top-level flow
# ============================================================================
include flow/common/kit.mk
include flow/common/stage.mk

CL        := $(BUILD)/classifier
CL_FLOW   := flow/classifier
CL_COMMON := flow/common/setup.tcl flow/common/checks.tcl flow/common/kit.mk flow/common/stage.mk \
             $(CL_FLOW)/settings.tcl flow/common/regions.tcl flow/classifier.mk tools/tools.mk tools/layout_options.tcl \
             tools/classifier_layout.tcl

# The top reads its RTL from the design description, less the partition,
# which it takes as a macro through its views.
CL_RTL    ?= $(filter-out rtl/bloom_bank.sv,$(shell python3 -c \
               'import json; print(" ".join(json.load(open("designs/classifier.json"))["files"]))' 2>/dev/null))
CL_SDC    := constraints/classifier.sdc
CL_MACROS := fakeram7_2048x39 fakeregfile_64x64

# The reset synchronizers' first flops need an asynchronous clear.
CL_DONT_USE := $(filter-out DFFASRHQN*,$(KIT_DONT_USE))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Written from the partition's final database, or else from its latest
# checkpoint from placement on, which this file only reads: the partition
# flow builds them.
VIEWS          := $(BUILD)/bloom_bank/views
VIEW_STAGE     ?= $(or $(if $(wildcard $(BUILD)/bloom_bank/final.odb),final), \
                    $(basename $(notdir $(lastword $(shell ls $(BUILD)/bloom_bank/[0-9]*_*.odb 2>/dev/null \
                      | grep -E '/([6-9]|[1-9][0-9])_' | sort -V)))))
VIEW_CORNERS   := SS TT FF
VIEW_LIBS      := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/bloom_bank_$(corner).lib)
VIEW_MACROS    := fakeram_256x64 fakeram_256x128

$(VIEWS)/%: export FLOW_DESIGN     := bloom_bank
$(VIEWS)/%: export FLOW_BUILD      := $(abspath $(BUILD)/bloom_bank)
$(VIEWS)/%: export FLOW_PLATFORM   := $(KIT_PLATFORM)
$(VIEWS)/%: export FLOW_TECH_LEF   := $(KIT_TECH_LEF)
$(VIEWS)/%: export FLOW_CELL_LEFS  := $(KIT_CELL_LEFS)
$(VIEWS)/%: export FLOW_MACRO_LEFS := $(call kit_macro_views,lef,$(VIEW_MACROS))
$(VIEWS)/%: export FLOW_MACRO_LIBS := $(call kit_macro_views,lib,$(VIEW_MACROS))
$(VIEWS)/%: export FLOW_LIBS       := $(KIT_SLOW_LIBS)
$(VIEWS)/%: export FLOW_DONT_USE   := $(KIT_DONT_USE)
$(VIEWS)/%: export VIEW_CHECKPOINT := $(VIEW_STAGE)
$(VIEWS)/%: export VIEW_SDC        := $(abspath $(VIEWS)/bloom_bank_views.sdc)

$(VIEWS)/views.sum: FORCE
	@test -n "$(VIEW_STAGE)" || { echo "views: no placed partition in $(BUILD)/bloom_bank"; exit 1; }
	$(call content_stamp,$(BUILD)/bloom_bank/$(VIEW_STAGE).odb constraints/bloom_bank.sdc \
	  flow/views/abstract.tcl flow/views/timing.tcl flow/common/setup.tcl flow/classifier.mk)

$(VIEWS)/bloom_bank_views.sdc: $(VIEWS)/views.sum
	grep -v '^\s*set_driving_cell' constraints/bloom_bank.sdc > $@

$(VIEWS)/bloom_bank.lef: export VIEW_LEF = $(abspath $@)
$(VIEWS)/bloom_bank.lef: $(VIEWS)/views.sum
	$(call layout_stage,flow/views/abstract.tcl,$(VIEWS)/logs/abstract.log,$@)

$(VIEWS)/bloom_bank_SS.lib: export FLOW_LIBS := $(call kit_libs,SS)
$(VIEWS)/bloom_bank_TT.lib: export FLOW_LIBS := $(call kit_libs,TT)
$(VIEWS)/bloom_bank_FF.lib: export FLOW_LIBS := $(call kit_libs,FF)
$(VIEWS)/bloom_bank_%.lib: export VIEW_CORNER = $*
$(VIEWS)/bloom_bank_%.lib: export VIEW_LIB = $(abspath $@)
$(VIEWS)/bloom_bank_%.lib: $(VIEWS)/views.sum $(VIEWS)/bloom_bank_views.sdc
	$(call layout_stage,flow/views/timing.tcl,$(VIEWS)/logs/timing_$*.log,$@)

# The top works from copies, so that a new partition run in progress leaves
# the top's stages alone.
$(CL)/views/%: $(VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Top settings
# ----------------------------------------------------------------------------
CL_MACRO_LEFS := $(call kit_macro_views,lef,$(CL_MACROS)) $(abspath $(CL)/views/bloom_bank.lef)
CL_MACRO_LIBS := $(call kit_macro_views,lib,$(CL_MACROS)) $(abspath $(CL)/views/bloom_bank_SS.lib)
CL_FAST_MACRO_LIBS := $(call kit_macro_views,lib,$(CL_MACROS)) $(abspath $(CL)/views/bloom_bank_FF.lib)

$(CL)/%: DESIGN            := classifier
$(CL)/%: DESIGN_SOURCES    := $(CL_RTL)
$(CL)/%: DESIGN_SDC        := $(CL_SDC)
$(CL)/%: DESIGN_MACRO_LIBS := $(CL_MACRO_LIBS)
$(CL)/%: KIT_DONT_USE      := $(CL_DONT_USE)
$(CL)/%: export FLOW_DESIGN     := classifier
$(CL)/%: export FLOW_BUILD      := $(abspath $(CL))
$(CL)/%: export FLOW_PLATFORM   := $(KIT_PLATFORM)
$(CL)/%: export FLOW_TECH_LEF   := $(KIT_TECH_LEF)
$(CL)/%: export FLOW_CELL_LEFS  := $(KIT_CELL_LEFS)
$(CL)/%: export FLOW_MACRO_LEFS := $(CL_MACRO_LEFS)
$(CL)/%: export FLOW_LIBS       := $(KIT_SLOW_LIBS)
$(CL)/%: export FLOW_MACRO_LIBS := $(CL_MACRO_LIBS)
$(CL)/%: export FLOW_FAST_LIBS  := $(KIT_FAST_LIBS)
$(CL)/%: export FLOW_FAST_MACRO_LIBS := $(CL_FAST_MACRO_LIBS)
$(CL)/%: export FLOW_SDC        := $(abspath $(CL_SDC))
$(CL)/%: export FLOW_DONT_USE   := $(CL_DONT_USE)
$(CL)/%: export FLOW_TOP_SETTINGS := $(abspath tools/classifier_layout.tcl)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(CL)/synth.sum: $(CL)/views/bloom_bank_SS.lib FORCE
	$(call content_stamp,$(CL_RTL) $(CL_SDC) $< tools/synth.tcl tools/tools.mk flow/common/kit.mk)

$(CL)/synth.v: $(CL)/synth.sum
	$(call synthesize,$(CL))

$(CL)/floorplan.sum: $(CL)/synth.v $(CL)/views/bloom_bank.lef FORCE
	$(call content_stamp,$(CL)/synth.v $(CL)/views/bloom_bank.lef $(CL_SDC) $(CL_COMMON) $(CL_FLOW)/floorplan.tcl)

$(CL)/2_floorplan.odb: $(CL)/floorplan.sum
	$(call layout_stage,$(CL_FLOW)/floorplan.tcl,$(CL)/logs/2_floorplan.log,$@)

$(CL)/power_grid.sum: $(CL)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(CL_COMMON) $(CL_FLOW)/power_grid.tcl)

$(CL)/3_power_grid.odb: $(CL)/power_grid.sum
	$(call layout_stage,$(CL_FLOW)/power_grid.tcl,$(CL)/logs/3_power_grid.log,$@)

$(CL)/scan_swap.sum: $(CL)/3_power_grid.odb FORCE
	$(call content_stamp,$< $(CL_COMMON) flow/common/scan.tcl $(CL_FLOW)/scan_swap.tcl)

$(CL)/4_scan_swap.odb: $(CL)/scan_swap.sum
	$(call layout_stage,$(CL_FLOW)/scan_swap.tcl,$(CL)/logs/4_scan_swap.log,$@)

$(CL)/global_place.sum: $(CL)/4_scan_swap.odb FORCE
	$(call content_stamp,$< $(CL_SDC) $(CL_COMMON) $(CL_FLOW)/global_place.tcl)

$(CL)/5_global_place.odb: $(CL)/global_place.sum
	$(call layout_stage,$(CL_FLOW)/global_place.tcl,$(CL)/logs/5_global_place.log,$@)

$(CL)/scan_stitch.sum: $(CL)/5_global_place.odb FORCE
	$(call content_stamp,$< $(CL_SDC) $(CL_COMMON) flow/common/scan.tcl $(CL_FLOW)/scan_stitch.tcl)

$(CL)/6_scan_stitch.odb: $(CL)/scan_stitch.sum
	$(call layout_stage,$(CL_FLOW)/scan_stitch.tcl,$(CL)/logs/6_scan_stitch.log,$@ $(CL)/6_scan_stitch.v)

$(CL)/6_scan_stitch.v: $(CL)/6_scan_stitch.odb

$(CL)/detail_place.sum: $(CL)/6_scan_stitch.odb FORCE
	$(call content_stamp,$< $(CL_SDC) $(CL_COMMON) flow/common/detail_place.tcl)

$(CL)/7_placed.odb: $(CL)/detail_place.sum
	$(call layout_stage,flow/common/detail_place.tcl,$(CL)/logs/7_placed.log,$@)

$(CL)/7_placed.def: $(CL)/7_placed.odb

$(CL)/clock_tree.sum: $(CL)/7_placed.odb FORCE
	$(call content_stamp,$< $(CL_SDC) $(CL_COMMON) $(CL_FLOW)/clock_tree.tcl)

$(CL)/8_clock_tree.odb: $(CL)/clock_tree.sum
	$(call layout_stage,$(CL_FLOW)/clock_tree.tcl,$(CL)/logs/8_clock_tree.log,$@)

$(CL)/tree_repair.sum: $(CL)/8_clock_tree.odb $(CL)/views/bloom_bank_FF.lib FORCE
	$(call content_stamp,$< $(CL)/views/bloom_bank_FF.lib $(CL_SDC) $(CL_COMMON) flow/common/tree_repair.tcl)

$(CL)/9_tree_repair.odb: $(CL)/tree_repair.sum
	$(call layout_stage,flow/common/tree_repair.tcl,$(CL)/logs/9_tree_repair.log,$@)

$(CL)/global_route.sum: $(CL)/9_tree_repair.odb FORCE
	$(call content_stamp,$< $(CL)/views/bloom_bank_FF.lib $(CL_SDC) $(CL_COMMON) flow/common/global_route.tcl)

$(CL)/10_global_route.odb: $(CL)/global_route.sum
	$(call layout_stage,flow/common/global_route.tcl,$(CL)/logs/10_global_route.log,$@)

$(CL)/detail_route.sum: $(CL)/10_global_route.odb FORCE
	$(call content_stamp,$< $(CL_COMMON) flow/common/detail_route.tcl)

$(CL)/11_detail_route.odb: $(CL)/detail_route.sum
	$(call layout_stage,flow/common/detail_route.tcl,$(CL)/logs/11_detail_route.log,$@)
	@grep -h "^ROUTE" $(CL)/logs/11_detail_route.log

$(CL)/fill.sum: $(CL)/11_detail_route.odb FORCE
	$(call content_stamp,$< $(CL_COMMON) flow/common/fill.tcl)

$(CL)/12_fill.odb $(CL)/12_fill.spef &: $(CL)/fill.sum
	$(call layout_stage,flow/common/fill.tcl,$(CL)/logs/12_fill.log,$(CL)/12_fill.odb $(CL)/12_fill.spef)

$(CL)/eco.sum: $(CL)/12_fill.odb FORCE
	$(call content_stamp,$< $(CL)/12_fill.spef $(CL)/views/bloom_bank_FF.lib $(CL_SDC) $(CL_COMMON) \
	  flow/common/eco.tcl flow/common/eco_route.tcl)

$(CL)/13_eco.odb: $(CL)/eco.sum
	$(call layout_stage,flow/common/eco.tcl,$(CL)/logs/13_eco.log,$@)
	@grep -h "^SLACK\|^ROUTE" $(CL)/logs/13_eco.log

# ----------------------------------------------------------------------------
# Budget ECO
# ----------------------------------------------------------------------------
# The ECO stage's layout is measured against the partition's port budgets,
# flat with both levels' netlists and wires from the flow's extraction, by
# the same script as the port budget check. Pins whose early margin lies
# under CL_BUDGET_TARGET get delay cells, if their late margin keeps
# CL_BUDGET_GUARD after the delay, taken at SS as CL_BUDGET_LATE_FACTOR
# times the delay needed at FF (the HB cells' ratio in the kit's views is
# 2.0 at small input slew, and more behind slow slews). The target is 5 ps
# of margin and 8 ps for the extraction: the flow's own read the pins' early
# margins up to 7.1 ps above sign-off's on the same layout, mostly from the
# top's clock reaching the end banks later in sign-off's (run R15).
CL_BUDGET        := $(CL)/budget
CL_BUDGET_RUNS   := func_SS func_FF shift_SS shift_FF
CL_BUDGET_TARGET ?= 13
CL_BUDGET_GUARD  ?= 30
CL_BUDGET_LATE_FACTOR ?= 2.5
CL_BUDGET_BANK   := $(BUILD)/bloom_bank/final

# $(call cl_budget_measure,MODE,CORNER): one measurement session
define cl_budget_measure
	@SIGNOFF_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(CL_SDC) CHECK_BUDGET_SDC=constraints/bloom_bank.sdc \
	CHECK_TABLE=$(CL_BUDGET)/$(1)_$(2).tsv CHECK_LIBS="$(call check_libs,$(2))" CHECK_MACRO_LIBS="$(CHECK_MACRO_LIBS)" \
	CHECK_TOP_NETLIST=$(CL_BUDGET)/13_eco.v CHECK_BANK_NETLIST=$(CL_BUDGET_BANK).v \
	CHECK_TOP_SPEF=$(CL_BUDGET)/13_eco.spef CHECK_BANK_SPEF=$(CL_BUDGET_BANK).spef \
	CHECK_BANK_INSTANCES="$(foreach bank,0 1 2 3 4 5 6 7,u_bank$(bank))" CHECK_TREES=1 \
	$(call check_layout,signoff/checks/port_budgets.tcl,$(CL_BUDGET)/$(1)_$(2).log) \
	  || { tail -5 $(CL_BUDGET)/$(1)_$(2).log; echo "budget: the measurement $(1) $(2) stopped"; exit 1; }
	@grep -h "^port budgets" $(CL_BUDGET)/$(1)_$(2).log

endef

$(CL)/budget.sum: $(CL)/13_eco.odb FORCE
	$(call content_stamp,$< $(CL_BUDGET_BANK).v $(CL_BUDGET_BANK).spef $(CL)/views/bloom_bank_FF.lib \
	  constraints/bloom_bank.sdc $(CL_SDC) $(CL_COMMON) flow/common/eco_route.tcl $(CL_FLOW)/budget_views.tcl \
	  $(CL_FLOW)/budget_pins.py $(CL_FLOW)/budget_eco.tcl signoff/checks/port_budgets.tcl \
	  signoff/checks/port_budgets.py signoff/checks/flat_design.tcl signoff/checks/netlist.py)

$(CL)/14_budget.odb: export BUDGET_DIR := $(abspath $(CL_BUDGET))
$(CL)/14_budget.odb: $(CL)/budget.sum
	@rm -rf $(CL_BUDGET) && mkdir -p $(CL_BUDGET)
	$(call layout_stage,$(CL_FLOW)/budget_views.tcl,$(CL_BUDGET)/views.log,$@)
	$(foreach run,$(CL_BUDGET_RUNS),$(call cl_budget_measure,$(firstword $(subst _, ,$(run))),$(lastword $(subst _, ,$(run)))))
	python3 -B $(CL_FLOW)/budget_pins.py --tables $(CL_BUDGET) --runs $(CL_BUDGET_RUNS) \
	  --netlist $(CL_BUDGET_BANK).v --target $(CL_BUDGET_TARGET) --guard $(CL_BUDGET_GUARD) \
	  --late-factor $(CL_BUDGET_LATE_FACTOR) --out $(CL_BUDGET)/pins.tsv
	$(call layout_stage,$(CL_FLOW)/budget_eco.tcl,$(CL)/logs/14_budget.log,$@)
	@grep -h "^SLACK\|^ROUTE\|^BUDGET [0-9]" $(CL)/logs/14_budget.log

# The final files come from the budget ECO (CL_FINAL_FROM = 13_eco skips it,
# and 12_fill both ECOs).
CL_FINAL_FROM ?= 14_budget

$(CL)/final.sum: $(CL)/$(CL_FINAL_FROM).odb FORCE
	$(call content_stamp,$< $(CL)/views/bloom_bank_FF.lib $(CL_SDC) $(CL_COMMON) flow/common/final.tcl)

$(CL)/final.odb $(CL)/final.def $(CL)/final.v: export FLOW_FINAL_FROM := $(CL_FINAL_FROM)
$(CL)/final.odb $(CL)/final.def $(CL)/final.v &: $(CL)/final.sum
	$(call layout_stage,flow/common/final.tcl,$(CL)/logs/final.log,$(CL)/final.odb $(CL)/final.def $(CL)/final.v)
	@grep -h "^SLACK" $(CL)/logs/final.log

# ----------------------------------------------------------------------------
# GDS and pictures
# ----------------------------------------------------------------------------
# Standard cells come from the kit's layouts and the partitions from their own
# GDS. The kit has no layout of the fakeram and fakeregfile SRAMs, which stay
# empty cells of their names.
CL_KIT_GDS   := $(foreach vt,$(KIT_VTS),$(KIT_PLATFORM)/gds/asap7sc7p5t_28_$(call kit_tag,$(vt))_220121a.gds)
CL_GDS_FILES := $(CL_KIT_GDS) $(abspath $(CL)/views/bloom_bank_bare.gds)
CL_LEFS      := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(CL_MACRO_LEFS)

# The partition's GDS is read, never built from here, as its views are, and
# it must come from the database that the views were written from.
$(CL)/partition_gds.sum: FORCE
	@test -s $(BUILD)/bloom_bank/final.gds || { echo "gds: no partition GDS in $(BUILD)/bloom_bank"; exit 1; }
	@grep -q "$$(sha256sum $(BUILD)/bloom_bank/final.odb | cut -d' ' -f1)" $(VIEWS)/views.sum \
	  || { echo "gds: the partition changed since its views were written, run make bloom_bank_views"; exit 1; }
	$(call content_stamp,$(BUILD)/bloom_bank/final.gds)

$(CL)/views/bloom_bank_bare.gds: $(CL)/partition_gds.sum $(CL_FLOW)/bare_gds.py
	$(KLAYOUT) -zz -r $(CL_FLOW)/bare_gds.py -rd gds_in=$(abspath $(BUILD)/bloom_bank/final.gds) \
	  -rd gds_out=$(abspath $@) -rd library_gds="$(CL_KIT_GDS)" > $(CL)/logs/bare_gds.log 2>&1 \
	  || { tail -5 $(CL)/logs/bare_gds.log; exit 1; }

$(CL)/final.gds: $(CL)/final.def $(CL)/views/bloom_bank_bare.gds flow/common/merge_gds.py
	$(call merge_gds,$(abspath $<),$(abspath $@),$(KIT_PLATFORM)/KLayout/asap7.lyt,$(CL_LEFS),$(CL_GDS_FILES),fake*)

$(CL)/routed.png: $(CL)/final.def $(CL_FLOW)/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -no_init -no_splash -exit $(CL_FLOW)/picture.tcl > $(CL)/logs/routed_picture.log 2>&1 \
	  || { tail -20 $(CL)/logs/routed_picture.log; exit 1; }
	@test -s $@

# the small picture of the README, one pixel a micron
$(CL)/routed_small.png: $(CL)/final.def $(CL_FLOW)/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIRES=1 PICTURE_RESOLUTION=1.0 \
	QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -no_init -no_splash -exit $(CL_FLOW)/picture.tcl > $(CL)/logs/small_picture.log 2>&1 \
	  || { tail -20 $(CL)/logs/small_picture.log; exit 1; }
	@test -s $@

$(CL)/placed.png: $(CL)/7_placed.def $(CL_FLOW)/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -no_init -no_splash -exit $(CL_FLOW)/picture.tcl > $(CL)/logs/picture.log 2>&1 \
	  || { tail -20 $(CL)/logs/picture.log; exit 1; }
	@test -s $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
$(CL)/ir_estimate.sum: $(CL)/7_placed.odb FORCE
	$(call content_stamp,$< $(CL_SDC) $(CL_COMMON) $(CL_FLOW)/ir_estimate.tcl)

$(CL)/reports/ir_estimate.txt: $(CL)/ir_estimate.sum
	$(call layout_stage,$(CL_FLOW)/ir_estimate.tcl,$(CL)/logs/ir_estimate.log,$@)

# The [power] sources of signoff/classifier.toml: the IR estimate's bumps
# on the final layout's M9 straps.
classifier_power_sources: $(CL)/final.def $(CL)/reports/ir_estimate.txt
	@python3 $(CL_FLOW)/power_sources.py --def $< \
	  --bumps VDD=$(CL)/reports/bumps_VDD.src VSS=$(CL)/reports/bumps_VSS.src

$(CL)/floorplan_check.pass: $(CL)/7_placed.odb scripts/floorplan_check_top $(CL_FLOW)/settings.tcl
	scripts/floorplan_check_top --settings $(CL_FLOW)/settings.tcl --def $(CL)/7_placed.def \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(CL_MACRO_LEFS)
	touch $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: bloom_bank_views classifier_synth classifier_floorplan classifier_global_place \
        classifier_placed classifier_routed classifier_ir classifier_power_sources classifier_ci

bloom_bank_views: $(VIEWS)/bloom_bank.lef $(VIEW_LIBS)
classifier_synth: $(CL)/synth.v
classifier_floorplan: $(CL)/3_power_grid.odb
classifier_global_place: $(CL)/6_scan_stitch.odb
classifier_placed: $(CL)/7_placed.odb $(CL)/placed.png
classifier_routed: $(CL)/final.odb $(CL)/final.gds $(CL)/routed.png $(CL)/routed_small.png
classifier_ir: $(CL)/reports/ir_estimate.txt
classifier_ci: $(CL)/6_scan_stitch.odb $(CL)/floorplan_check.pass

# ----------------------------------------------------------------------------
# Cell breakdown
# ----------------------------------------------------------------------------
# Reads the layout already in the build folder and never runs the flow, so
# it can be pointed at a copy of another run's files. Stage checkpoints that
# exist date the hold buffers.
CL_BREAKDOWN_STAGES := $(foreach stage,9_tree_repair 10_global_route 13_eco 14_budget, \
                         $(if $(wildcard $(CL)/$(stage).def),$(stage)=$(CL)/$(stage).def))

.PHONY: classifier_cell_breakdown
classifier_cell_breakdown:
	@mkdir -p $(CL)/reports
	python3 scripts/cell_breakdown.py --def $(CL)/final.def --netlist $(CL)/synth.v \
	  --lef $(KIT_CELL_LEFS) $(CL_MACRO_LEFS) $(if $(strip $(CL_BREAKDOWN_STAGES)),--stage $(CL_BREAKDOWN_STAGES)) \
	  > $(CL)/reports/cell_breakdown.tmp
	@mv $(CL)/reports/cell_breakdown.tmp $(CL)/reports/cell_breakdown.txt
	@cat $(CL)/reports/cell_breakdown.txt
