# REPORTS
# Hand-off and target reports on the final layout, each written to build/reports/NAME.txt. They
# read the database that the flow left and never rebuild it. REPORT_CASE names a script that edits
# the design before the report, as the bad inputs in tests/cases do.

# Exported, so never taken from the environment (see FLOW_BUILD in flow/flow.mk).
REPORT_DIR := $(FLOW_ROOT)/build/reports
REPORT_DB := $(FLOW_BUILD)/final/$(FLOW_TOP).odb
REPORT_SDC := $(FLOW_ROOT)/constraints/func.sdc
REPORT_MODEL := $(FLOW_ROOT)/model/prs_model.py
REPORT_PARASITICS ?= spef
export REPORT_DIR REPORT_DB REPORT_SDC REPORT_MODEL REPORT_PARASITICS

.PHONY: reports latency_report fanout_report clock_report vt_report spares_report input_hold_report

reports: latency_report fanout_report clock_report vt_report spares_report input_hold_report

$(REPORT_DIR):
	mkdir -p $@

# $(call report_run,NAME): flow/report_NAME.tcl writes NAME.txt, which is shown when it passes.
report_run = $(call pnr_run,$(FLOW_DIR)/report_$(1).tcl,$(REPORT_DIR)/$(1).log) && cat $(REPORT_DIR)/$(1).txt

latency_report: | $(REPORT_DIR)
	$(call report_run,latency)

fanout_report: | $(REPORT_DIR)
	$(call report_run,fanout)

clock_report: | $(REPORT_DIR)
	$(call report_run,clock)

spares_report: | $(REPORT_DIR)
	$(call report_run,spares)

input_hold_report: | $(REPORT_DIR)
	$(call report_run,input_hold)

# SLVT share, then the floorplan check on the final database for the outline and utilization.
vt_report: | $(REPORT_DIR)
	$(call pnr_run,$(FLOW_DIR)/report_vt.tcl,$(REPORT_DIR)/vt.log)
	CHECK_DB=$(REPORT_DB) $(call pnr_run,$(FLOW_DIR)/check_floorplan.tcl,$(REPORT_DIR)/floorplan.log)
	{ echo; echo "Outline and utilization, flow/check_floorplan.tcl on the same database:"; \
	  grep -E '^(ok|FAIL) +(outline|aspect|utilization) |passed' $(REPORT_DIR)/floorplan.log; } >> $(REPORT_DIR)/vt.txt
	{ echo; echo "Placed logic cells by origin, flow/cell_origins.py on the final netlist:"; \
	  $(PYTHON) $(FLOW_DIR)/cell_origins.py $(basename $(REPORT_DB)).v; } >> $(REPORT_DIR)/vt.txt
	cat $(REPORT_DIR)/vt.txt

# POWER ESTIMATE
# Standard-cell power on the workload's activity (make power_activity), at TT and the leakage
# also at SS, of the final layout or, with POWER_STAGE=cts, of the clock tree stage on wires
# estimated from placement.
POWER_DB = $(if $(filter cts,$(POWER_STAGE)),$(FLOW_BUILD)/4_cts.odb,$(FLOW_BUILD)/final/$(FLOW_TOP).odb)
POWER_REPORT_DIR = $(REPORT_DIR)/power_$(POWER_STAGE)

.PHONY: power_estimate
power_estimate: power_activity | $(REPORT_DIR)
	for corner in TT SS; do \
	  mkdir -p $(POWER_REPORT_DIR)/$$corner; \
	  POWER_DB=$(POWER_DB) POWER_SAIF=$(abspath $(POWER_ACTIVITY_DIR))/activity.saif POWER_CORNER=$$corner \
	  POWER_DIR=$(POWER_REPORT_DIR)/$$corner \
	  $(call pnr_run,$(FLOW_DIR)/power_estimate.tcl,$(POWER_REPORT_DIR)/$$corner/power.log) || exit 1; \
	done
	cat $(POWER_REPORT_DIR)/TT/summary.txt
	grep cell_leakage_mw $(POWER_REPORT_DIR)/SS/summary.txt | sed 's/^/SS /'

# DROP AT 625 PS
# Bound on the static drop with the limits' fixed macro figures scaled to the clock, from a
# sign-off run's drop and instance power (flow/ir_bound.py). IR_DIR is that run's folder.
IR_DIR ?= build/signoff/centaury_prs

.PHONY: ir_bound
ir_bound:
	$(PYTHON) $(FLOW_DIR)/ir_bound.py $(IR_DIR) signoff/centaury_prs.limits.toml

# CLOCK TREE, HOLD BUFFERS AND CLOCK PATHS
# Reports of the present tree, for the next clock distribution to be measured against. With
# POWER_INSTANCES naming sign-off's instances.tsv of the same layout, the tree report adds the
# tree's power.
.PHONY: tree_report hold_buffers_report clock_paths_report

tree_report: | $(REPORT_DIR)
	POWER_INSTANCES=$(POWER_INSTANCES) $(call report_run,tree)

# The total is checked against flow/cell_origins.py on the layout's netlist.
hold_buffers_report: | $(REPORT_DIR)
	$(call pnr_run,$(FLOW_DIR)/report_hold_buffers.tcl,$(REPORT_DIR)/hold_buffers.log)
	$(PYTHON) $(FLOW_DIR)/report_hold_buffers.py $(REPORT_DIR)/hold_buffers.tsv $(basename $(REPORT_DB)).v \
	  $(REPORT_DIR)/hold_buffers.txt

# Setup at SS and hold at FF, one session each.
clock_paths_report: | $(REPORT_DIR)
	CLOCK_PATHS_CHECK=setup $(call pnr_run,$(FLOW_DIR)/report_clock_paths.tcl,$(REPORT_DIR)/clock_paths_setup.log)
	CLOCK_PATHS_CHECK=hold $(call pnr_run,$(FLOW_DIR)/report_clock_paths.tcl,$(REPORT_DIR)/clock_paths_hold.log)
	cat $(REPORT_DIR)/clock_paths_setup.txt $(REPORT_DIR)/clock_paths_hold.txt > $(REPORT_DIR)/clock_paths.txt
	cat $(REPORT_DIR)/clock_paths.txt

# STAGE REPORTS
# The clock and input hold reports on a stage's database (STAGE=4_cts or 5_1_global_route), on
# parasitics estimated from placement, in build/reports/STAGE. Their figures are estimates.
STAGE ?= 4_cts

.PHONY: stage_reports
stage_reports:
	$(MAKE) --no-print-directory clock_report input_hold_report REPORT_DB=$(FLOW_BUILD)/$(STAGE).odb \
	  REPORT_PARASITICS=placement REPORT_DIR=$(REPORT_DIR)/$(STAGE)
