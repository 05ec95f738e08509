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
# partition's views of that release.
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

.PHONY: classifier_stats_src classifier_stats_synth
classifier_stats_src: $(CS_SRC)/patched
classifier_stats_synth: $(CS)/synth.v
