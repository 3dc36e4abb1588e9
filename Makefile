# ----------------------------------------------------------------------------
# Makefile: Shannon-CORR build, checks and sign-off
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
PYTHON     ?= python3
JOBS       ?= 8

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/top.mk
include flow/flat.mk
include flow/gate.mk
include flow/checks.mk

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
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff top-signoff project-checks

# The top's levels check reads the slice's own run, so the slice goes first
top-signoff: $(TOP_BUILD)/6_final.gds $(TOP_VIEW_SET) slice-signoff
	signoff run signoff/shannon_corr.toml -j $(JOBS) --out build/signoff_top

# Every project check runs even when an earlier one fails, so one run lists
# every miss; the verdict is the last line.
PROJECT_CHECKS := slice-check top-floorplan-check slvt-final flat-timing scan-shift-slice \
                  scan-shift-top latency-netlist rate-netlist four-state coverage

project-checks: $(TOP_BUILD)/6_final.gds $(TOP_VIEW_SET)
	@failed=""; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -z "$$failed" ]; then echo "project-checks: PASS"; \
	else echo "project-checks: FAIL ($$failed )"; exit 1; fi

# Both levels from the committed files to GDS and views, then sign-off and
# the project's own checks
signoff:
	@status=0; \
	$(MAKE) --no-print-directory top-signoff || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci help

# The closing line is printed only when every step above has passed, since
# make stops at the first failure.
CI_STEPS := model-test function-top function-slice coverage slice-ci slvt-fault early-slice early-top

ci:
	$(MAKE) --no-print-directory $(CI_STEPS) SLICE_EARLY_ODB=build/corr_slice/ci/3_3_detail_place.odb \
	  SLVT_FAULT_ODB=build/corr_slice/ci/3_3_detail_place.odb \
	  COVERAGE_JOBS=$(JOBS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

help:
	@echo "make ci              tests run by continuous integration"
	@echo "make signoff         both levels to GDS, signoff on each, project checks"
	@echo "make function        bench and mutants at both levels (signoff)"
	@echo "make slice-route     corr_slice to the routed database and picture"
	@echo "make slice-views     corr_slice hand-off views"
	@echo "make top-route       shannon_corr to the routed database and picture"
	@echo "make top-views       shannon_corr hand-off views and GDS"
	@echo "make flat-timing     timing across both levels' netlists and parasitics"
	@echo "make scan-shift-top  scan shift simulation through every top chain"
	@echo "make latency-netlist bank read latency on the routed netlists"
	@echo "make rate-netlist    sustained rate on the routed netlists"
	@echo "make four-state      four-state reset simulation (Icarus)"
	@echo "make coverage        line and branch coverage at both levels (signoff)"
	@echo "make model           Murphi models (outside CI)"
	@echo "make latency         bank read latency on the RTL"
