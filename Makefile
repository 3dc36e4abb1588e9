# ----------------------------------------------------------------------------
# Makefile: Shannon-CORR build, checks and sign-off
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
PYTHON     ?= python3
JOBS       ?= 8

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/top.mk

# ----------------------------------------------------------------------------
# Function: model, bench, mutants
# ----------------------------------------------------------------------------

.PHONY: model-test function-slice function-top function latency model

model-test:
	$(PYTHON) -m pytest -q model

function-slice:
	signoff run signoff/corr_slice.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff_function_slice

function-top:
	signoff run signoff/shannon_corr.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff_function_top

function: function-top function-slice

latency:
	$(PYTHON) scripts/bank_latency.py

model:
	$(MAKE) -C model/murphi

# ----------------------------------------------------------------------------
# Early constraint checks
# ----------------------------------------------------------------------------

.PHONY: early-slice early-top early

# CI judges the database that slice-ci has just placed from an empty folder.
SLICE_EARLY_ODB ?= build/corr_slice/3_3_detail_place.odb

early-slice: $(SLICE_EARLY_ODB)
	signoff run signoff/corr_slice.toml -j $(JOBS) --early $< --out build/signoff_early_slice

early-top: build/shannon_corr/1_synth.v
	signoff run signoff/shannon_corr.toml -j $(JOBS) --early $< --out build/signoff_early_top

early: early-slice early-top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci help

# The closing line is printed only when every step above has passed, since
# make stops at the first failure.
CI_STEPS := model-test function-top function-slice slice-ci early-slice early-top

ci:
	$(MAKE) --no-print-directory $(CI_STEPS) SLICE_EARLY_ODB=build/corr_slice/ci/3_3_detail_place.odb
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

help:
	@echo "make ci              tests run by continuous integration"
	@echo "make function        bench and mutants at both levels (signoff)"
	@echo "make slice-place     corr_slice through detailed placement"
	@echo "make top-place       shannon_corr through detailed placement"
	@echo "make model           Murphi models (outside CI)"
	@echo "make latency         bank read latency on the RTL"
