# REPORTS
# Hand-off and target reports on the final layout, each written to build/reports/NAME.txt. They
# read the database that the flow left and never rebuild it. REPORT_CASE names a script that edits
# the design before the report, as the bad inputs in tests/cases do.

# Exported, so never taken from the environment (see FLOW_BUILD in flow/flow.mk).
REPORT_DIR := $(FLOW_ROOT)/build/reports
REPORT_DB := $(FLOW_BUILD)/final/$(FLOW_TOP).odb
REPORT_SDC := $(FLOW_ROOT)/constraints/func.sdc
REPORT_MODEL := $(FLOW_ROOT)/model/prs_model.py
export REPORT_DIR REPORT_DB REPORT_SDC REPORT_MODEL

.PHONY: reports latency_report fanout_report clock_report vt_report

reports: latency_report fanout_report clock_report vt_report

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

# SLVT share, then the floorplan check on the final database for the outline and utilization.
vt_report: | $(REPORT_DIR)
	$(call pnr_run,$(FLOW_DIR)/report_vt.tcl,$(REPORT_DIR)/vt.log)
	CHECK_DB=$(REPORT_DB) $(call pnr_run,$(FLOW_DIR)/check_floorplan.tcl,$(REPORT_DIR)/floorplan.log)
	{ echo; echo "Outline and utilization, flow/check_floorplan.tcl on the same database:"; \
	  grep -E '^(ok|FAIL) +(outline|aspect|utilization) |passed' $(REPORT_DIR)/floorplan.log; } >> $(REPORT_DIR)/vt.txt
	cat $(REPORT_DIR)/vt.txt
