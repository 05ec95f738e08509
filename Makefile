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

# views of both levels for their users
include flow/handoff.mk

# project's own sign-off checks
include signoff/checks.mk
include signoff/checks_stats.mk

PYTHON     ?= python3

.PHONY: all model test ci signoff clean
all: bloom_bank_placed classifier_placed

# reference model and its own checks
model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# landing checks, as continuous integration runs them
test ci:
	scripts/ci.sh

# every level to GDS, release 1.0's top and the release 1.1 ECO on it
# included, then the sign-off command and the project's own checks at both
# tops; each step runs even after one has failed (SIGNOFF_FLAGS=--record
# renews runs/signoff.csv)
SIGNOFF_FLAGS ?=

signoff:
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

clean:
	rm -rf $(BUILD)/*
