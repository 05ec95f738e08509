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

# project's own sign-off checks
include signoff/checks.mk

PYTHON     ?= python3

.PHONY: all model test ci signoff clean
all: bloom_bank_placed classifier_placed

# reference model and its own checks
model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# landing checks, as continuous integration runs them
test ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
