# Centaury-PRS build, checks and sign-off. 'make ci' is the test command of CI.

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/reports.mk
include tools/sim.mk
include flow/metal_eco.mk

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/centaury_prs.toml
SIGNOFF_JOBS := 4
PYTHON := python3

.PHONY: ci model cases bench early signoff release views eco_trial

# MODEL AND CASES
model:
	$(PYTHON) tests/test_model.py
	$(PYTHON) tests/test_metal_eco.py

cases:
	$(PYTHON) tests/cases/gen_cases.py

# SIGN-OFF GROUPS
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench -j $(SIGNOFF_JOBS)

early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def --out build/signoff_early -j $(SIGNOFF_JOBS)

# CONTINUOUS INTEGRATION
ci: model bench final frozen_start flow_check flow_gate early equiv reports reset_x reset_random scan_shift

# FULL SIGN-OFF
# The whole run needs about 36 GB, so nothing else runs beside it.
signoff: final frozen_start equiv reports reset_x reset_random scan_shift
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) ir_bound

# RELEASE
# The same run with the release bars: nothing may be open, the faults marked for a release are
# planted too, and mutants are judged by the design's own bench alone. It starts from a clean
# checkout with build/ empty, and cannot record.
release: final frozen_start equiv reports reset_x reset_random scan_shift
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS)
	$(MAKE) ir_bound

# HAND-OFF VIEWS
# Every view comes from the signed-off database in build/flow/final, with the two routed-database
# reports made fresh beside it.
VIEW_DIR := $(abspath build/views)
VIEW_READ_DIR := $(abspath build/views_read)
VIEW_ENV = VIEW_DIR=$(VIEW_DIR) VIEW_READ_DIR=$(VIEW_READ_DIR)
PYTHON_EXE ?= python3

.PHONY: views_read

views: final reports
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner VIEW_SDC=$(abspath constraints/func.sdc) $(VIEW_ENV) \
	  $(call pnr_run,$(FLOW_DIR)/views.tcl,$(VIEW_DIR)/views_$$corner.log) || exit 1; \
	done
	for mode in func shift; do \
	  VIEW_MODE=$$mode VIEW_SDC=$(abspath constraints/$$mode.sdc) $(VIEW_ENV) \
	  $(call pnr_run,$(FLOW_DIR)/views_sdc.tcl,$(VIEW_DIR)/views_$$mode.log) || exit 1; \
	done
	cp $(addprefix $(FLOW_BUILD)/final/$(FLOW_TOP).,gds v spef) $(VIEW_DIR)/
	cp $(REPORT_DIR)/latency.txt $(REPORT_DIR)/fanout.txt $(VIEW_DIR)/
	@grep -h '^supply ' $(VIEW_DIR)/views_SS.log
	@ls $(VIEW_DIR)

# Reads the views as they stand: the abstract and each model under a small top, the netlist, SPEF
# and each mode's SDC in flat timing, and the GDS in KLayout.
views_read:
	rm -rf $(VIEW_READ_DIR)
	mkdir -p $(VIEW_READ_DIR)
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner $(VIEW_ENV) \
	  $(call pnr_run,$(FLOW_DIR)/views_read.tcl,$(VIEW_READ_DIR)/timing_$$corner.log) || exit 1; \
	done
	cat $(VIEW_READ_DIR)/timing_SS.txt $(VIEW_READ_DIR)/timing_FF.txt
	for corner in SS FF; do for mode in func shift; do \
	  VIEW_CORNER=$$corner VIEW_MODE=$$mode $(VIEW_ENV) \
	  $(call pnr_run,$(FLOW_DIR)/views_flat.tcl,$(VIEW_READ_DIR)/flat_$${corner}_$$mode.log) || exit 1; \
	done; done
	grep -E '^(worst slack|tns|Found|SRAM pins|port )' $(VIEW_READ_DIR)/flat_*.log
	$(PYTHON_EXE) $(FLOW_DIR)/views_gds.py $(VIEW_DIR)/$(FLOW_TOP).gds $(VIEW_DIR)/$(FLOW_TOP).lef \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(VIEW_READ_DIR)/gds.txt || { cat $(VIEW_READ_DIR)/gds.txt; exit 1; }
	cat $(VIEW_READ_DIR)/gds.txt

# TRIAL ECO
# The change of eco/trial on the routed layout in build/flow/final, which must be built already
# and is not rebuilt here. The patched RTL, its synthesis, the stage's run and the sign-off
# configuration made by eco/trial/signoff.patch all stay under build/eco_trial.
TRIAL_DIR := build/eco_trial
TRIAL_RTL = $(patsubst $(FLOW_ROOT)/rtl/%,$(abspath $(TRIAL_DIR))/rtl/%,$(FLOW_RTL))

eco_trial:
	@test -f $(FLOW_BUILD)/final/$(FLOW_TOP).odb || { echo "eco_trial: no routed layout in build/flow/final"; exit 1; }
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)/synth
	cp -r rtl $(TRIAL_DIR)/rtl
	patch -s -d $(TRIAL_DIR) -p1 < eco/trial/rtl.patch
	patch -s -d $(TRIAL_DIR) -o $(FLOW_TOP).toml $(abspath $(SIGNOFF_CONFIG) eco/trial/signoff.patch)
	$(call synth_run,$(abspath $(TRIAL_DIR))/synth,$(FLOW_TOP),$(TRIAL_RTL),$(FLOW_SDC))
	$(MAKE) metal_eco ECO_BASE=$(FLOW_BUILD)/final ECO_NETLIST=$(TRIAL_DIR)/synth/$(FLOW_TOP).v \
	  ECO_REGISTERS=eco/trial/registers.txt ECO_DIR=$(TRIAL_DIR)/eco
	$(SIGNOFF) run $(TRIAL_DIR)/$(FLOW_TOP).toml --only frozen,equiv,routing --out $(TRIAL_DIR)/signoff -j $(SIGNOFF_JOBS)
