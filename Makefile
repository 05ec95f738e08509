# ============================================================================
# Makefile -- header-rule stage build, flow and sign-off
# ============================================================================
SHELL      := /bin/bash
BUILD      ?= build
THREADS    ?= 8
export THREADS

# tool commands and flow stages
include tools/tools.mk
-include flow/bloom_bank.mk
-include flow/classifier.mk
-include flow/classifier_stats.mk
-include flow/compact.mk

# views of both levels for their users
include flow/handoff.mk

# project's own sign-off checks
include signoff/checks.mk
include signoff/checks_stats.mk
include signoff/checks_compact.mk
include signoff/checks_crossing.mk

PYTHON     ?= python3

.PHONY: all model test ci signoff handoff clean
all: bloom_bank_placed classifier_placed

# reference model and its own checks
model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# landing checks, as continuous integration runs them
test ci:
	scripts/ci.sh

# release 2.0: both compact levels to GDS, the sign-off command at both, then
# the project's own checks on them; each step runs even after one has failed
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) compact_bloom_bank_views_final
	$(MAKE) compact_classifier_routed
	failed=""; \
	signoff run signoff/bloom_bank_compact.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed bloom_bank_compact"; \
	signoff run signoff/classifier_compact.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed classifier_compact"; \
	$(MAKE) check_all_compact || failed="$$failed check_all_compact"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# the hand-off views of release 2.0, after make signoff, in
# build/compact/handoff
handoff:
	$(call compact_make,handoff_views HO_TOP=$(COMPACT)/classifier)

# Releases 1.0 and 1.1 are built, signed off and checked at commit c0dc7df
# (make releases, make signoff_release_1_1, make handoff_release_1_1), whose
# RTL they were released from. This tree's RTL carries the APB handshake
# mend, so its release 1.0 and 1.1 stages no longer rebuild those layouts.

# cells and routed wires of a top layout by floorplan region (pin channels,
# gaps, keep-outs, plain channels, logic column, spine band), read in place
# and never built: compact_classifier_region_usage for release 2.0's top, and
# REGION_DEF=build/classifier_stats/final.def for release 1.1's
REGION_DEF      ?= $(CL)/final.def
REGION_BANK_LEF ?= $(CL)/views/bloom_bank.lef

.PHONY: classifier_region_usage
classifier_region_usage:
	@mkdir -p $(CL)/reports
	$(PYTHON) scripts/region_usage.py --def $(REGION_DEF) --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) \
	  $(call kit_macro_views,lef,$(CL_MACROS)) $(abspath $(REGION_BANK_LEF)) > $(CL)/reports/region_usage.tmp
	@mv $(CL)/reports/region_usage.tmp $(CL)/reports/region_usage.txt
	@cat $(CL)/reports/region_usage.txt

clean:
	rm -rf $(BUILD)/*
