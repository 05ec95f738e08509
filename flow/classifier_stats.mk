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

$(CS)/synth.sum: $(CS_SRC)/patched FORCE
	$(call content_stamp,$(CS_RTL) $(CL_SDC) $(CL)/views/bloom_bank_SS.lib tools/synth.tcl tools/tools.mk \
	  flow/common/kit.mk)

$(CS)/synth.v: $(CS)/synth.sum
	$(call synthesize,$(CS))

.PHONY: classifier_stats_src classifier_stats_synth
classifier_stats_src: $(CS_SRC)/patched
classifier_stats_synth: $(CS)/synth.v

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
# $(call eco_stage,SCRIPT,CHECKPOINT): a stage, and the timing and limits of
# its checkpoint in a session of their own.
define eco_stage
	$(call layout_stage,$(CS_FLOW)/$(1),$(CS)/logs/$(2).log,$(CS)/$(2).odb)
	@ECO_REPORT_STAGE=$(2) $(LAYOUT) -no_init -no_splash -threads $(TOOL_THREADS) -exit $(CS_FLOW)/stage_report.tcl \
	  > $(CS)/logs/$(2)_report.log 2>&1 || { tail -5 $(CS)/logs/$(2)_report.log; rm -f $(CS)/$(2).odb; exit 1; }
	@grep -h "^ECO\|^scan:" $(CS)/logs/$(2).log
	@grep -h "^SLACK\|^ECO" $(CS)/logs/$(2)_report.log
endef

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
