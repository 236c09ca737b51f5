# METAL-ONLY ECO
# Maps a changed netlist onto the free spares of a routed layout and routes only the nets that
# change, on ECO_LAYERS. ECO_NETLIST is the changed RTL synthesized, and ECO_REGISTERS lists the
# registers whose next state the change alters or adds. The base layout stays as it is.
ECO_BASE ?= $(FLOW_BUILD)/final
ECO_DIR ?= $(FLOW_BUILD)/eco
ECO_LAYERS ?= M2-M4
ECO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,$(foreach vt,L R SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	fakeregfile_64x64.lef fakeregfile_32x46.lef fakeram_256x64.lef) $(FLOW_BUILD)/views/fakeregfile_128x64.lef
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach kind,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
	OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind).lib.gz))
ECO_ENV = ECO_DIR=$(abspath $(ECO_DIR)) ECO_BASE_DB=$(abspath $(ECO_BASE))/$(FLOW_TOP).odb ECO_LAYERS=$(ECO_LAYERS)

define metal_eco_steps
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)/base
	REPORT_DB=$(abspath $(ECO_BASE))/$(FLOW_TOP).odb REPORT_DIR=$(abspath $(ECO_DIR))/base \
	  $(call pnr_run,$(FLOW_DIR)/report_spares.tcl,$(ECO_DIR)/base/spares.log)
	$(PYTHON) $(FLOW_DIR)/metal_eco.py cones --base $(ECO_BASE)/$(FLOW_TOP).v --def $(ECO_BASE)/$(FLOW_TOP).def \
	  --new $(ECO_NETLIST) --registers $(ECO_REGISTERS) --lefs $(ECO_LEFS) --liberty $(ECO_LIBERTY) --out $(ECO_DIR)
	$(call eco_map_run,$(abspath $(ECO_DIR)))
	$(PYTHON) $(FLOW_DIR)/metal_eco.py assign --spares $(ECO_DIR)/base/spares.tsv --out $(ECO_DIR)
	$(ECO_ENV) $(call pnr_run,$(FLOW_DIR)/metal_eco.tcl,$(ECO_DIR)/edit.log)
	$(PYTHON) $(FLOW_DIR)/metal_eco_def.py prune $(ECO_DIR)/patched.def $(ECO_DIR)/changes.txt $(ECO_LAYERS) \
	  $(ECO_DIR)/pruned.def
	rm -f $(ECO_DIR)/anchor_skip.txt
	for attempt in 1 2 3; do \
	  $(ECO_ENV) $(call pnr_run,$(FLOW_DIR)/metal_eco_route.tcl,$(ECO_DIR)/route.log) || exit 1; \
	  $(PYTHON) $(FLOW_DIR)/metal_eco_def.py markers $(ECO_DIR)/route_drc.rpt $(ECO_DIR)/taps.txt $(ECO_DIR)/routed.def \
	    $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_DIR)/tap_faults.txt && break; \
	  test $$attempt -lt 3 -a -s $(ECO_DIR)/tap_faults.txt || exit 1; \
	  cat $(ECO_DIR)/tap_faults.txt >> $(ECO_DIR)/anchor_skip.txt; \
	done
	$(PYTHON) $(FLOW_DIR)/metal_eco_def.py splice $(ECO_DIR)/pruned.def $(ECO_DIR)/routed.def $(ECO_DIR)/changes.txt \
	  $(ECO_DIR)/taps.txt $(ECO_DIR)/spliced.def
	$(ECO_ENV) $(call pnr_run,$(FLOW_DIR)/metal_eco_final.tcl,$(ECO_DIR)/final.log)
	$(PYTHON) $(FLOW_DIR)/metal_eco.py scan --base $(ECO_BASE)/$(FLOW_TOP).v --new $(ECO_DIR)/final/$(FLOW_TOP).v \
	  --lefs $(ECO_LEFS) --out $(ECO_DIR)
	$(PYTHON) $(FLOW_DIR)/metal_eco_def.py held $(ECO_DIR) $(ECO_LEFS)
	@grep -E '^(metal_eco|worst slack|tns)' $(ECO_DIR)/*.log
endef

.PHONY: metal_eco

# A change of one's own on any routed layout: set ECO_BASE, ECO_NETLIST, ECO_REGISTERS and ECO_DIR.
metal_eco: $(FLOW_BUILD)/views/fakeregfile_128x64.lef
	@test -n "$(ECO_NETLIST)" -a -n "$(ECO_REGISTERS)" || { echo "metal_eco: set ECO_NETLIST and ECO_REGISTERS"; exit 1; }
	$(metal_eco_steps)
