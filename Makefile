# Centaury-PRS build, checks and sign-off. 'make ci' is the test command of CI.

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/reports.mk
include tools/sim.mk

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/centaury_prs.toml
SIGNOFF_JOBS := 4
PYTHON := python3

.PHONY: ci model cases bench early signoff release views

# MODEL AND CASES
model:
	$(PYTHON) tests/test_model.py

cases:
	$(PYTHON) tests/cases/gen_cases.py

# SIGN-OFF GROUPS
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench -j $(SIGNOFF_JOBS)

early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def --out build/signoff_early -j $(SIGNOFF_JOBS)

# CONTINUOUS INTEGRATION
ci: model bench final flow_check flow_gate early equiv reports reset_x reset_random scan_shift

# FULL SIGN-OFF
# The whole run needs about 36 GB, so nothing else runs beside it.
signoff: final equiv reports reset_x reset_random scan_shift
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

# RELEASE
# The same run with the release bars: nothing may be open, the faults marked for a release are
# planted too, and mutants are judged by the design's own bench alone. It starts from a clean
# checkout with build/ empty, and cannot record.
release: final equiv reports reset_x reset_random scan_shift
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS)

# HAND-OFF VIEWS
VIEW_DIR := $(abspath build/views)

views: final
	mkdir -p $(VIEW_DIR)
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(abspath constraints/func.sdc) \
	  $(call pnr_run,$(FLOW_DIR)/views.tcl,$(VIEW_DIR)/views_$$corner.log) || exit 1; \
	done
	cp $(FLOW_BUILD)/final/$(FLOW_TOP).gds $(FLOW_BUILD)/final/$(FLOW_TOP).v $(FLOW_BUILD)/final/$(FLOW_TOP).spef $(VIEW_DIR)/
