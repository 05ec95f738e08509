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

.PHONY: all model test ci signoff signoff_release_1_1 handoff handoff_release_1_1 releases clean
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

# releases 1.0 and 1.1 as their release run R20 signed them off: every level
# to GDS, the sign-off command at the partition and both tops, and the own
# checks at both tops
signoff_release_1_1:
	$(MAKE) bloom_bank_final bloom_bank_views_final
	$(MAKE) classifier_routed
	$(MAKE) classifier_stats_routed
	failed=""; \
	signoff run signoff/bloom_bank.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed bloom_bank"; \
	signoff run signoff/classifier.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed classifier"; \
	signoff run signoff/classifier_stats.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed classifier_stats"; \
	$(MAKE) check_all || failed="$$failed check_all"; \
	$(MAKE) check_all_stats || failed="$$failed check_all_stats"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# the hand-off views of release 2.0, after make signoff, in
# build/compact/handoff; release 1.1's as R20 wrote them, after make
# signoff_release_1_1, in build/handoff (HO_TOP=build/classifier for 1.0's)
handoff:
	$(call compact_make,handoff_views HO_TOP=$(COMPACT)/classifier)

handoff_release_1_1: handoff_views

# releases 1.0 and 1.1 rebuilt, and their tops held to the final.def of
# their release runs R16 and R20
RELEASE_1_0_TOP := a4dcbba7d82cfe5e5b14f24400ab7e9e12549e6b74781b3668837f2a7ade2f5e
RELEASE_1_1_TOP := 4281fad6b6b29b6032ae563a5ca9fea69f74f6af14ba6c61de8a45c45d6a85c1

releases:
	$(MAKE) bloom_bank_final bloom_bank_views_final
	$(MAKE) classifier_routed
	$(MAKE) classifier_stats_routed
	@echo "$(RELEASE_1_0_TOP)  $(BUILD)/classifier/final.def" | sha256sum --check
	@echo "$(RELEASE_1_1_TOP)  $(BUILD)/classifier_stats/final.def" | sha256sum --check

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
