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

.PHONY: all model test signoff clean
all: bloom_bank_placed classifier_placed

# reference model and its own checks
model:
	python3 -m pytest -q model/tests

test: model

clean:
	rm -rf $(BUILD)/*
