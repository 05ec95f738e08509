# ============================================================================
# classifier_stats.mk -- filter statistics ECO on the routed top
# ============================================================================
include flow/common/kit.mk
include flow/common/stage.mk

CS      := $(BUILD)/classifier_stats
CS_ECO  := eco/filter_stats
CS_FLOW := flow/classifier_stats
CS_SRC  := $(CS)/src

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The frozen RTL, bench, model and cases are copied and the ECO's patches
# applied to the copy, one patch an area. The patched model then writes the
# counter figures of each case beside the case files.
CS_PATCHES    := $(sort $(wildcard $(CS_ECO)/*.patch))
CS_COPIED     := $(sort $(wildcard rtl/*.sv rtl/macro_models/*.v tb/*.sv model/*.py model/hrs/*.py \
                   model/tests/*.py tests/cases/*/*))
CS_DESIGN     := designs/classifier_stats.json
CS_RTL        := $(filter-out %/rtl/bloom_bank.sv,$(shell python3 -c \
                   'import json; print(" ".join(json.load(open("$(CS_DESIGN)"))["files"]))' 2>/dev/null))

$(CS)/src.sum: FORCE
	$(call content_stamp,$(CS_COPIED) $(CS_PATCHES) flow/classifier_stats.mk)

$(CS_SRC)/patched: $(CS)/src.sum
	@rm -rf $(CS_SRC) && mkdir -p $(CS_SRC)
	@cp -r --parents $(CS_COPIED) $(CS_SRC)
	@for file in $(CS_PATCHES); do \
	  echo "patch: $$file"; \
	  patch -p1 -s -d $(CS_SRC) < $$file || exit 1; \
	done
	@if [ -f $(CS_SRC)/model/stats_cases.py ]; then \
	  cd $(CS_SRC) && python3 -B model/stats_cases.py; \
	fi
	@touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script and settings as the top of release 1.0, with the
# partition's views of that release. The views are read from the release
# database's folder and never built from here, so they are stamped but not
# prerequisites.
$(CS)/%: DESIGN            := classifier
$(CS)/%: DESIGN_SOURCES    := $(CS_RTL)
$(CS)/%: DESIGN_SDC        := $(CL_SDC)
$(CS)/%: DESIGN_MACRO_LIBS := $(CL_MACRO_LIBS)
$(CS)/%: KIT_DONT_USE      := $(CL_DONT_USE)

$(CS)/synth.sum: $(CS_SRC)/patched $(CL)/views/bloom_bank_SS.lib FORCE
	$(call content_stamp,$(CS_RTL) $(CL_SDC) $(CL)/views/bloom_bank_SS.lib tools/synth.tcl tools/tools.mk \
	  flow/common/kit.mk)

$(CS)/synth.v: $(CS)/synth.sum
	$(call synthesize,$(CS))


# ----------------------------------------------------------------------------
# Layout settings
# ----------------------------------------------------------------------------
# The ECO starts from the release database, its extraction and its
# netlist, which it reads and never rebuilds: none of them is a
# prerequisite, and their contents are stamped instead.
CS_START  := $(CL)/final.odb $(CL)/final.spef $(CL)/final.v $(CL)/synth.v
CS_COMMON := $(CL_COMMON) $(CS_FLOW)/eco_common.tcl $(CS_FLOW)/stage_report.tcl flow/classifier_stats.mk

$(CS)/%: export FLOW_DESIGN     := classifier
$(CS)/%: export FLOW_BUILD      := $(abspath $(CS))
$(CS)/%: export FLOW_PLATFORM   := $(KIT_PLATFORM)
$(CS)/%: export FLOW_TECH_LEF   := $(KIT_TECH_LEF)
$(CS)/%: export FLOW_CELL_LEFS  := $(KIT_CELL_LEFS)
$(CS)/%: export FLOW_MACRO_LEFS := $(CL_MACRO_LEFS)
$(CS)/%: export FLOW_LIBS       := $(KIT_SLOW_LIBS)
$(CS)/%: export FLOW_MACRO_LIBS := $(CL_MACRO_LIBS)
$(CS)/%: export FLOW_FAST_LIBS  := $(KIT_FAST_LIBS)
$(CS)/%: export FLOW_FAST_MACRO_LIBS := $(CL_FAST_MACRO_LIBS)
$(CS)/%: export FLOW_SDC        := $(abspath $(CL_SDC))
$(CS)/%: export FLOW_DONT_USE   := $(CL_DONT_USE)
$(CS)/%: export FLOW_TOP_SETTINGS := $(abspath tools/classifier_layout.tcl)
$(CS)/%: export ECO_START       := $(abspath $(CL)/final.odb)
$(CS)/%: export ECO_START_SPEF  := $(abspath $(CL)/final.spef)
$(CS)/%: export ECO_CONES       := $(abspath $(CS)/cones)

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------
$(CS)/cones.sum: $(CS)/synth.v FORCE
	$(call content_stamp,$(CS)/synth.v $(CS_START) $(CS_FLOW)/cones.py)

$(CS)/cones/import.tsv: $(CS)/cones.sum
	@mkdir -p $(CS)/logs
	@python3 -B $(CS_FLOW)/cones.py --old $(CL)/synth.v --new $(CS)/synth.v --layout $(CL)/final.v \
	  --lef $(KIT_CELL_LEFS) $(CL_MACRO_LEFS) --out $(CS)/cones > $(CS)/logs/cones.log 2>&1 \
	  || { cat $(CS)/logs/cones.log; rm -f $@; exit 1; }
	@cat $(CS)/logs/cones.log

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(call eco_stage,SCRIPT,CHECKPOINT): a stage, and then the timing and
# limits of its checkpoint in a session of their own, on the extraction
# that ECO_REPORT_SPEF names for the target.
define eco_stage
	$(call layout_stage,$(CS_FLOW)/$(1),$(CS)/logs/$(2).log,$(CS)/$(2).odb)
	@grep -h "^ECO\|^ROUTE" $(CS)/logs/$(2).log || true
	$(call layout_stage,$(CS_FLOW)/stage_report.tcl,$(CS)/logs/$(2)_report.log,$(CS)/$(2).odb)
	@grep -h "^SLACK\|^ECO" $(CS)/logs/$(2)_report.log
endef

# Every stage names its own, since a target's variables pass to the targets
# it needs.
CS_STAGES := 1_cone_import 2_placed 3_clock 4_scan 5_routed 6_repaired
$(foreach stage,$(CS_STAGES),$(eval $(CS)/$(stage).odb: export ECO_REPORT_STAGE := $(stage)))
$(foreach stage,$(filter-out 5_% 6_%,$(CS_STAGES)),\
  $(eval $(CS)/$(stage).odb: export ECO_REPORT_SPEF := $(abspath $(CL)/final.spef)))
$(CS)/5_routed.odb: export ECO_REPORT_SPEF := $(abspath $(CS)/5_routed.spef)
$(CS)/6_repaired.odb: export ECO_REPORT_SPEF := $(abspath $(CS)/6_repaired.spef)

$(CS)/cone_import.sum: $(CS)/cones/import.tsv FORCE
	$(call content_stamp,$< $(CS_START) $(CS_COMMON) $(CS_FLOW)/cone_import.tcl)

$(CS)/1_cone_import.odb: $(CS)/cone_import.sum
	$(call eco_stage,cone_import.tcl,1_cone_import)

$(CS)/place.sum: $(CS)/1_cone_import.odb FORCE
	$(call content_stamp,$< $(CS_COMMON) flow/common/scan.tcl flow/common/regions.tcl $(CS_FLOW)/place.tcl)

$(CS)/2_placed.odb: $(CS)/place.sum
	$(call eco_stage,place.tcl,2_placed)

$(CS)/clock.sum: $(CS)/2_placed.odb FORCE
	$(call content_stamp,$< $(CS_COMMON) $(CS_FLOW)/clock.tcl)

$(CS)/3_clock.odb: $(CS)/clock.sum
	$(call eco_stage,clock.tcl,3_clock)

$(CS)/scan.sum: $(CS)/3_clock.odb FORCE
	$(call content_stamp,$< $(CS_COMMON) flow/common/scan.tcl $(CS_FLOW)/scan.tcl)

$(CS)/4_scan.odb: $(CS)/scan.sum
	$(call eco_stage,scan.tcl,4_scan)

$(CS)/route.sum: $(CS)/4_scan.odb FORCE
	$(call content_stamp,$< $(CS_COMMON) $(CS_FLOW)/route.tcl)

$(CS)/5_routed.odb: $(CS)/route.sum
	$(call eco_stage,route.tcl,5_routed)

$(CS)/5_routed.spef: $(CS)/5_routed.odb

$(CS)/repair.sum: $(CS)/5_routed.odb FORCE
	$(call content_stamp,$< $(CS)/5_routed.spef $(CS_COMMON) flow/common/regions.tcl $(CS_FLOW)/repair.tcl)

$(CS)/6_repaired.odb: $(CS)/repair.sum
	$(call eco_stage,repair.tcl,6_repaired)

$(CS)/6_repaired.spef: $(CS)/6_repaired.odb

# The final files come from the release's own final stage, so that the
# netlist, extraction and timing are written as for release 1.0.
$(CS)/final.sum: $(CS)/6_repaired.odb FORCE
	$(call content_stamp,$< $(CL)/views/bloom_bank_FF.lib $(CL_SDC) $(CS_COMMON) flow/common/final.tcl)

$(CS)/final.odb $(CS)/final.def $(CS)/final.v $(CS)/final.spef: export FLOW_FINAL_FROM := 6_repaired
$(CS)/final.odb $(CS)/final.def $(CS)/final.v $(CS)/final.spef: export ECO_REPORT_STAGE := final
$(CS)/final.odb $(CS)/final.def $(CS)/final.v $(CS)/final.spef: export ECO_REPORT_SPEF := $(abspath $(CS)/final.spef)
$(CS)/final.odb $(CS)/final.def $(CS)/final.v $(CS)/final.spef &: $(CS)/final.sum
	$(call layout_stage,flow/common/final.tcl,$(CS)/logs/final.log,$(CS)/final.odb $(CS)/final.def $(CS)/final.v)
	@grep -h "^SLACK" $(CS)/logs/final.log
	$(call layout_stage,$(CS_FLOW)/stage_report.tcl,$(CS)/logs/final_report.log,$(CS)/final.odb)
	@grep -h "^ECO" $(CS)/logs/final_report.log

# ----------------------------------------------------------------------------
# GDS and pictures
# ----------------------------------------------------------------------------
# The same merge as release 1.0, with the release's bare partition GDS,
# which is read and never built from here.
$(CS)/final.gds: $(CS)/final.def flow/common/merge_gds.py
	@test -s $(CL)/views/bloom_bank_bare.gds || { echo "gds: no partition GDS in $(CL)/views"; exit 1; }
	$(call merge_gds,$(abspath $<),$(abspath $@),$(KIT_PLATFORM)/KLayout/asap7.lyt,$(CL_LEFS),$(CL_GDS_FILES),fake*)

$(CS)/routed.png: $(CS)/final.def $(CL_FLOW)/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -no_init -no_splash -exit $(CL_FLOW)/picture.tcl > $(CS)/logs/routed_picture.log 2>&1 \
	  || { tail -20 $(CS)/logs/routed_picture.log; exit 1; }
	@test -s $@

$(CS)/marked.png: $(CS)/final.gds $(CS)/final.odb $(CS_FLOW)/picture_marked.py
	$(KLAYOUT) -zz -r $(CS_FLOW)/picture_marked.py -rd gds=$(abspath $<) \
	  -rd boxes=$(abspath $(CS)/reports/final_added_boxes.txt) -rd png=$(abspath $@) -rd width=4000 \
	  > $(CS)/logs/marked_picture.log 2>&1 || { tail -20 $(CS)/logs/marked_picture.log; exit 1; }
	@tail -1 $(CS)/logs/marked_picture.log

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: classifier_stats_src classifier_stats_synth classifier_stats_placed classifier_stats_routed
classifier_stats_src: $(CS_SRC)/patched
classifier_stats_synth: $(CS)/synth.v
classifier_stats_placed: $(CS)/4_scan.odb
classifier_stats_routed: $(CS)/final.odb $(CS)/final.gds $(CS)/routed.png $(CS)/marked.png
