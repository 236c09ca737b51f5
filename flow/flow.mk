# LAYOUT FLOW
# Included from the top Makefile. Each stage runs again only when the content of its inputs
# changes: a stamp file holds their SHA-256 sums and is rewritten only when a sum differs.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
include $(FLOW_ROOT)/tools/tools.mk

# These paths are exported, so they are set here and never taken from the environment. Sign-off
# runs the own checks in copies of the project from inside make, and an inherited path would
# point a copy at this checkout's build.
FLOW_BUILD := $(FLOW_ROOT)/build/flow
FLOW_TOP := centaury_prs
FLOW_RTL := $(FLOW_ROOT)/rtl/prs_pkg.sv $(filter-out %/prs_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
FLOW_SDC := $(FLOW_ROOT)/constraints/flow.sdc
FLOW_COMMON := $(FLOW_DIR)/load.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/report_vt.tcl $(FLOW_DIR)/limit_slvt.tcl $(FLOW_DIR)/report_fanout.tcl $(wildcard $(TOOLS_DIR)/hooks/*.tcl) $(FLOW_SDC)

export FLOW_BUILD FLOW_DIR FLOW_SDC FLOW_TOP

.PHONY: synth floorplan place cts route final flow_check flow_gate picture FORCE
FORCE:

synth: $(FLOW_BUILD)/synth/$(FLOW_TOP).v
floorplan: $(FLOW_BUILD)/2_3_scan.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
final: $(FLOW_BUILD)/final/$(FLOW_TOP).gds

$(FLOW_BUILD) $(FLOW_BUILD)/synth $(FLOW_BUILD)/final:
	mkdir -p $@

# STAMPS
# $(call stamp,NAME,FILES): build/flow/NAME.sum lists the sums of FILES.
define stamp
$(FLOW_BUILD)/$(1).sum: $(2) FORCE | $(FLOW_BUILD)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# SYNTHESIS
$(eval $(call stamp,synth,$(FLOW_RTL) $(FLOW_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk))
$(FLOW_BUILD)/synth/$(FLOW_TOP).v: $(FLOW_BUILD)/synth.sum | $(FLOW_BUILD)/synth
	$(call synth_run,$(FLOW_BUILD)/synth,$(FLOW_TOP),$(FLOW_RTL),$(FLOW_SDC))

# MACRO VIEWS
# The kit's fakeregfile_128x64 abstract runs its M4 supply bars to 24 nm from the signal pins,
# closer than M4 spacing allows, so every pin level with a bar is a router violation. The run-time
# copy starts the bars 96 nm in, as the kit's 64x64 and 32x46 abstracts do.
$(FLOW_BUILD)/views/fakeregfile_128x64.lef: $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef | $(FLOW_BUILD)
	mkdir -p $(dir $@)
	sed 's/RECT 0.048 \([0-9.]*\) 8.312 /RECT 0.096 \1 8.264 /' $< > $@

# LAYOUT STAGES
# $(call layout,NAME,INPUT,OUTPUT): flow/NAME.tcl reads INPUT and writes OUTPUT.
define layout
$(eval $(call stamp,$(1),$(FLOW_DIR)/$(1).tcl $(FLOW_COMMON) $(2)))
$(3): $(FLOW_BUILD)/$(1).sum
	$$(call pnr_run,$(FLOW_DIR)/$(1).tcl,$(FLOW_BUILD)/$(1).log)
endef

$(eval $(call layout,floorplan,$(FLOW_BUILD)/synth/$(FLOW_TOP).v $(FLOW_BUILD)/views/fakeregfile_128x64.lef $(FLOW_DIR)/pins_1.3.tcl,$(FLOW_BUILD)/2_1_floorplan.odb))
$(eval $(call layout,pdn,$(FLOW_BUILD)/2_1_floorplan.odb,$(FLOW_BUILD)/2_2_pdn.odb))
$(eval $(call layout,scan_swap,$(FLOW_BUILD)/2_2_pdn.odb,$(FLOW_BUILD)/2_3_scan.odb))
$(eval $(call layout,global_place,$(FLOW_BUILD)/2_3_scan.odb,$(FLOW_BUILD)/3_1_global.odb))
$(eval $(call layout,spares,$(FLOW_BUILD)/3_1_global.odb $(FLOW_DIR)/spares_2.0.tcl,$(FLOW_BUILD)/3_1_spares.odb))
$(eval $(call layout,scan_stitch,$(FLOW_BUILD)/3_1_spares.odb $(FLOW_DIR)/scan_procs.tcl,$(FLOW_BUILD)/3_2_stitch.odb))
$(eval $(call layout,place,$(FLOW_BUILD)/3_2_stitch.odb $(FLOW_DIR)/clone_registers.tcl,$(FLOW_BUILD)/3_place.odb))
$(eval $(call layout,cts,$(FLOW_BUILD)/3_place.odb $(FLOW_DIR)/clone_registers.tcl $(FLOW_DIR)/scan_procs.tcl $(FLOW_DIR)/scan_order.tcl,$(FLOW_BUILD)/4_cts.odb))
$(eval $(call layout,global_route,$(FLOW_BUILD)/4_cts.odb,$(FLOW_BUILD)/5_1_global_route.odb))
$(eval $(call layout,detail_route,$(FLOW_BUILD)/5_1_global_route.odb,$(FLOW_BUILD)/5_route.odb))
$(eval $(call layout,fill,$(FLOW_BUILD)/5_route.odb,$(FLOW_BUILD)/6_1_fill.odb))
$(eval $(call layout,recover,$(FLOW_BUILD)/6_1_fill.odb,$(FLOW_BUILD)/6_2_recover.odb))
$(eval $(call layout,eco,$(FLOW_BUILD)/6_2_recover.odb,$(FLOW_BUILD)/6_3_eco.odb))
$(eval $(call layout,final,$(FLOW_BUILD)/6_3_eco.odb,$(FLOW_BUILD)/final/$(FLOW_TOP).gds))
$(FLOW_BUILD)/final/$(FLOW_TOP).gds: | $(FLOW_BUILD)/final

# FROZEN OUTLINE AND PINS
# Sign-off's [frozen] start: the die, core and pins of the final layout as flow/outline_pins.py
# writes them. The sum is that of the same extract of release 1.3's DEF, so the start is 1.3's.
FROZEN_START := $(FLOW_BUILD)/frozen/outline_pins.def

.PHONY: frozen_start
frozen_start: $(call kept,$(FLOW_BUILD)/final/$(FLOW_TOP).gds)
	mkdir -p $(dir $(FROZEN_START))
	python3 $(FLOW_DIR)/outline_pins.py $(FLOW_BUILD)/final/$(FLOW_TOP).def $(FROZEN_START)
	@cd $(FLOW_ROOT) && sha256sum --check --strict --quiet signoff/outline_pins_1.3.sha256 \
	  || { echo "frozen: the outline or pins are not release 1.3's"; exit 1; }

# CHECK
# KEEP_BUILD=1 checks the database as it is, without bringing it up to date first. A copy of the
# build that holds only the files a check reads needs it.
KEEP_BUILD ?=
kept = $(if $(KEEP_BUILD),,$(1))

flow_check: $(call kept,$(FLOW_BUILD)/3_place.odb)
	$(call pnr_run,$(FLOW_DIR)/check_floorplan.tcl,$(FLOW_BUILD)/check_floorplan.log)

# RESULTS GATE
# The routed design against the flow's own bars, with misses that signoff/pending lists let
# through. GATE_CASE names a script that edits the design first, as the bad inputs in tests/cases do.
GATE_BUILD ?= $(FLOW_ROOT)/build/flow_gate
GATE_PENDING ?= $(FLOW_ROOT)/signoff/pending

flow_gate: $(call kept,$(FLOW_BUILD)/final/$(FLOW_TOP).gds)
	mkdir -p $(GATE_BUILD)
	GATE_PENDING=$(GATE_PENDING) $(call pnr_run,$(FLOW_DIR)/check_results.tcl,$(GATE_BUILD)/check_results.log)
	@grep -E '^(ok|pending|FAIL) |^[0-9]+ passed' $(GATE_BUILD)/check_results.log
	for mode in func shift; do \
	  GATE_MODE=$$mode $(call pnr_run,$(FLOW_DIR)/check_modes.tcl,$(GATE_BUILD)/check_$$mode.log); \
	  status=$$?; grep -E '^(ok|FAIL) ' $(GATE_BUILD)/check_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done

# BAD INPUT
# CASE is a script of tests/cases, applied in place to CASE_DB for a planted fault.
CASE_DB ?= $(FLOW_BUILD)/final/$(FLOW_TOP).odb

.PHONY: apply_case
apply_case:
	CASE=$(abspath $(CASE)) CASE_DB=$(abspath $(CASE_DB)) $(call pnr_run,$(FLOW_DIR)/apply_case.tcl,$(CASE_DB).case.log)

# EQUIVALENCE
include $(TOOLS_DIR)/equiv.mk

# LAYOUT PICTURE
# Cells show only when drawn at about 10 pixels a micron, so the layout is drawn at 4000 pixels
# and scaled down for the README.
PICTURE := $(FLOW_ROOT)/doc/layout.png
PICTURE_BUILD := $(FLOW_ROOT)/build/picture

picture: $(FLOW_BUILD)/final/$(FLOW_TOP).gds
	mkdir -p $(PICTURE_BUILD)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE=$(PICTURE_BUILD)/layout.png PICTURE_WIDTH=4000 \
		openroad -exit -no_splash -log $(PICTURE_BUILD)/picture.log $(FLOW_DIR)/picture.tcl > /dev/null
	convert $(PICTURE_BUILD)/layout.png -resize 1200x -colors 64 $(PICTURE)
	@ls -l $(PICTURE)
