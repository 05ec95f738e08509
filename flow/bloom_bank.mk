# ============================================================================
# bloom_bank.mk -- bloom_bank partition flow
# ============================================================================
include flow/common/kit.mk
include flow/common/stage.mk

BB        := $(BUILD)/bloom_bank
BB_FLOW   := flow/bloom_bank
BB_COMMON := flow/common/setup.tcl flow/common/checks.tcl flow/common/kit.mk flow/common/stage.mk \
             $(BB_FLOW)/settings.tcl flow/bloom_bank.mk tools/tools.mk tools/layout_options.tcl

BB_RTL    ?= $(addprefix rtl/,hrs_pkg.sv bloom_bank.sv counter_filter.sv probe_hash.sv verify_queue.sv \
               verify_engine.sv hit_output.sv bank_control.sv sram_256x64.sv sram_256x128.sv clock_gate.sv)
BB_SDC    := constraints/bloom_bank.sdc
BB_MACROS := fakeram_256x64 fakeram_256x128

# Settings for every target under the partition's folder.
$(BB)/%: DESIGN            := bloom_bank
$(BB)/%: DESIGN_SOURCES    := $(BB_RTL)
$(BB)/%: DESIGN_SDC        := $(BB_SDC)
$(BB)/%: DESIGN_MACRO_LIBS := $(call kit_macro_views,lib,$(BB_MACROS))
$(BB)/%: export FLOW_DESIGN     := bloom_bank
$(BB)/%: export FLOW_BUILD      := $(abspath $(BB))
$(BB)/%: export FLOW_PLATFORM   := $(KIT_PLATFORM)
$(BB)/%: export FLOW_TECH_LEF   := $(KIT_TECH_LEF)
$(BB)/%: export FLOW_CELL_LEFS  := $(KIT_CELL_LEFS)
$(BB)/%: export FLOW_MACRO_LEFS := $(call kit_macro_views,lef,$(BB_MACROS))
$(BB)/%: export FLOW_LIBS       := $(KIT_SLOW_LIBS)
$(BB)/%: export FLOW_FAST_LIBS  := $(KIT_FAST_LIBS)
$(BB)/%: export FLOW_MACRO_LIBS := $(call kit_macro_views,lib,$(BB_MACROS))
$(BB)/%: export FLOW_SDC        := $(abspath $(BB_SDC))
$(BB)/%: export FLOW_DONT_USE   := $(KIT_DONT_USE)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BB)/synth.sum: FORCE
	$(call content_stamp,$(BB_RTL) $(BB_SDC) tools/synth.tcl tools/tools.mk flow/common/kit.mk)

$(BB)/synth.v: $(BB)/synth.sum
	$(call synthesize,$(BB))

$(BB)/floorplan.sum: $(BB)/synth.v FORCE
	$(call content_stamp,$< $(BB_SDC) $(BB_COMMON) $(BB_FLOW)/floorplan.tcl)

$(BB)/2_floorplan.odb: $(BB)/floorplan.sum
	$(call layout_stage,$(BB_FLOW)/floorplan.tcl,$(BB)/logs/2_floorplan.log,$@)

$(BB)/power_grid.sum: $(BB)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(BB_COMMON) $(BB_FLOW)/power_grid.tcl)

$(BB)/3_power_grid.odb: $(BB)/power_grid.sum
	$(call layout_stage,$(BB_FLOW)/power_grid.tcl,$(BB)/logs/3_power_grid.log,$@)

$(BB)/scan_swap.sum: $(BB)/3_power_grid.odb FORCE
	$(call content_stamp,$< $(BB_COMMON) flow/common/scan.tcl $(BB_FLOW)/scan_swap.tcl)

$(BB)/4_scan_swap.odb: $(BB)/scan_swap.sum
	$(call layout_stage,$(BB_FLOW)/scan_swap.tcl,$(BB)/logs/4_scan_swap.log,$@)

$(BB)/global_place.sum: $(BB)/4_scan_swap.odb FORCE
	$(call content_stamp,$< $(BB_SDC) $(BB_COMMON) $(BB_FLOW)/global_place.tcl)

$(BB)/5_global_place.odb: $(BB)/global_place.sum
	$(call layout_stage,$(BB_FLOW)/global_place.tcl,$(BB)/logs/5_global_place.log,$@)

$(BB)/scan_stitch.sum: $(BB)/5_global_place.odb FORCE
	$(call content_stamp,$< $(BB_SDC) $(BB_COMMON) flow/common/scan.tcl $(BB_FLOW)/scan_stitch.tcl)

$(BB)/6_scan_stitch.odb $(BB)/6_scan_stitch.def $(BB)/6_scan_stitch.v &: $(BB)/scan_stitch.sum
	$(call layout_stage,$(BB_FLOW)/scan_stitch.tcl,$(BB)/logs/6_scan_stitch.log,$(BB)/6_scan_stitch.odb $(BB)/6_scan_stitch.v)

$(BB)/detail_place.sum: $(BB)/6_scan_stitch.odb FORCE
	$(call content_stamp,$< $(BB_SDC) $(BB_COMMON) flow/common/regions.tcl flow/common/detail_place.tcl)

$(BB)/7_placed.odb $(BB)/7_placed.def $(BB)/7_placed.v &: $(BB)/detail_place.sum
	$(call layout_stage,flow/common/detail_place.tcl,$(BB)/logs/7_placed.log,$(BB)/7_placed.odb $(BB)/7_placed.v)

$(BB)/placed.png: $(BB)/7_placed.def flow/common/picture.tcl
	$(call picture,$(abspath $<),$(abspath $@))

$(BB)/clock_tree.sum: $(BB)/7_placed.odb FORCE
	$(call content_stamp,$< $(BB_SDC) $(BB_COMMON) flow/common/scan.tcl $(BB_FLOW)/clock_tree.tcl)

$(BB)/8_clock_tree.odb: $(BB)/clock_tree.sum
	$(call layout_stage,$(BB_FLOW)/clock_tree.tcl,$(BB)/logs/8_clock_tree.log,$@)

$(BB)/tree_repair.sum: $(BB)/8_clock_tree.odb FORCE
	$(call content_stamp,$< $(BB_SDC) $(BB_COMMON) flow/common/regions.tcl flow/common/tree_repair.tcl)

$(BB)/9_tree_repair.odb: $(BB)/tree_repair.sum
	$(call layout_stage,flow/common/tree_repair.tcl,$(BB)/logs/9_tree_repair.log,$@)

$(BB)/global_route.sum: $(BB)/9_tree_repair.odb FORCE
	$(call content_stamp,$< $(BB_SDC) $(BB_COMMON) flow/common/regions.tcl flow/common/global_route.tcl)

$(BB)/10_global_route.odb: $(BB)/global_route.sum
	$(call layout_stage,flow/common/global_route.tcl,$(BB)/logs/10_global_route.log,$@)

$(BB)/detail_route.sum: $(BB)/10_global_route.odb FORCE
	$(call content_stamp,$< $(BB_SDC) $(BB_COMMON) flow/common/detail_route.tcl)

$(BB)/11_detail_route.odb: $(BB)/detail_route.sum
	$(call layout_stage,flow/common/detail_route.tcl,$(BB)/logs/11_detail_route.log,$@)

$(BB)/fill.sum: $(BB)/11_detail_route.odb FORCE
	$(call content_stamp,$< $(BB_COMMON) flow/common/fill.tcl)

$(BB)/12_fill.odb $(BB)/12_fill.spef &: $(BB)/fill.sum
	$(call layout_stage,flow/common/fill.tcl,$(BB)/logs/12_fill.log,$(BB)/12_fill.odb $(BB)/12_fill.spef)

$(BB)/eco.sum: $(BB)/12_fill.odb FORCE
	$(call content_stamp,$< $(BB)/12_fill.spef $(BB_SDC) $(BB_COMMON) flow/common/regions.tcl flow/common/eco.tcl \
	  flow/common/eco_route.tcl)

$(BB)/13_eco.odb: $(BB)/eco.sum
	$(call layout_stage,flow/common/eco.tcl,$(BB)/logs/13_eco.log,$@)
	@grep -h "^SLACK\|^ROUTE" $(BB)/logs/13_eco.log

# The final files come from the ECO stage, which repairs what the extracted
# wires of the routed layout show (BB_FINAL_FROM = 12_fill skips it).
BB_FINAL_FROM ?= 13_eco

$(BB)/final.sum: $(BB)/$(BB_FINAL_FROM).odb FORCE
	$(call content_stamp,$< $(BB_SDC) $(BB_COMMON) flow/common/final.tcl)

$(BB)/final.odb $(BB)/final.def $(BB)/final.v: export FLOW_FINAL_FROM := $(BB_FINAL_FROM)
$(BB)/final.odb $(BB)/final.def $(BB)/final.v &: $(BB)/final.sum
	$(call layout_stage,flow/common/final.tcl,$(BB)/logs/final.log,$(BB)/final.odb $(BB)/final.def $(BB)/final.v)
	@grep -h "^SLACK" $(BB)/logs/final.log

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
# Standard cells come from the kit's layouts. The kit has none for the fakeram
# SRAMs, which stay empty cells of their names (black boxes at sign-off).
BB_GDS_FILES := $(foreach vt,$(KIT_VTS),$(KIT_PLATFORM)/gds/asap7sc7p5t_28_$(call kit_tag,$(vt))_220121a.gds)

$(BB)/final.gds: $(BB)/final.def flow/common/merge_gds.py
	$(call merge_gds,$(abspath $<),$(abspath $@),$(KIT_PLATFORM)/KLayout/asap7.lyt,$(BB_LEFS),$(BB_GDS_FILES),fakeram_*)

$(BB)/routed.png: $(BB)/final.def flow/common/picture.tcl
	$(call picture,$(abspath $<),$(abspath $@))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
BB_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(call kit_macro_views,lef,$(BB_MACROS))

# $(call bb_equivalence,NAME): the netlist NAME.v against the RTL
define bb_equivalence
$(BB)/$(1).equivalence.sum: $(BB)/$(1).v FORCE
	$$(call content_stamp,$$< $(BB_RTL) tools/tools.mk tools/drop_ports.py)

$(BB)/$(1).equivalence.pass: $(BB)/$(1).equivalence.sum
	rm -f $$@
	$$(call equivalence,$(BB)/equivalence_$(1),$(BB)/$(1).v,$(BB)/synth_stages)
	touch $$@
endef
$(eval $(call bb_equivalence,6_scan_stitch))
$(eval $(call bb_equivalence,7_placed))

$(BB)/floorplan_check.pass: $(BB)/7_placed.def scripts/floorplan_check $(BB_FLOW)/settings.tcl
	rm -f $@
	scripts/floorplan_check --settings $(BB_FLOW)/settings.tcl --def $< --lef $(BB_LEFS)
	touch $@

# The check must also be seen to fail, on a layout written to break it.
$(BB)/floorplan_check_bad.pass: tests/cases/floorplan_check/bad.def scripts/floorplan_check $(BB_FLOW)/settings.tcl
	@mkdir -p $(@D)
	rm -f $@
	! scripts/floorplan_check --settings $(BB_FLOW)/settings.tcl --def $< --lef $(BB_LEFS) > $(BB)/floorplan_check_bad.log
	grep -q "orientation MX" $(BB)/floorplan_check_bad.log
	grep -q "overlap" $(BB)/floorplan_check_bad.log
	grep -q "keep-out" $(BB)/floorplan_check_bad.log
	grep -q "not on the bottom edge" $(BB)/floorplan_check_bad.log
	grep -q "chain 0" $(BB)/floorplan_check_bad.log
	grep -q "utilization" $(BB)/floorplan_check_bad.log
	touch $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: bloom_bank_synth bloom_bank_floorplan bloom_bank_global_place bloom_bank_placed bloom_bank_final \
        bloom_bank_views_final \
        bloom_bank_check_selftest bloom_bank_ci

bloom_bank_synth: $(BB)/synth.v
bloom_bank_floorplan: $(BB)/3_power_grid.odb
bloom_bank_global_place: $(BB)/6_scan_stitch.odb
bloom_bank_placed: $(BB)/7_placed.odb $(BB)/placed.png
bloom_bank_final: $(BB)/final.gds $(BB)/routed.png

# The views for the top are written by the top level's rules, which take the
# final database once it exists: a fresh make call sees it.
bloom_bank_views_final: bloom_bank_final
	$(MAKE) bloom_bank_views
bloom_bank_check_selftest: $(BB)/floorplan_check_bad.pass

# CI: the flow with its checks through placement, both netlists proved
# against the RTL, and the floorplan check on the placed layout. The two
# proofs run side by side, each on half of the threads.
bloom_bank_ci: $(BB)/floorplan_check.pass $(BB)/floorplan_check_bad.pass
	$(MAKE) -j2 THREADS=$$(( $(TOOL_THREADS) / 2 > 0 ? $(TOOL_THREADS) / 2 : 1 )) \
	  $(BB)/6_scan_stitch.equivalence.pass $(BB)/7_placed.equivalence.pass
