# EQUIVALENCE
# Included by flow/flow.mk after the flow's variables. eqcheck finds no proof with the layout's
# register copies in one job (runs/equiv-01-register-copies.rst), so two jobs meet at single.v,
# the final netlist without those copies: the RTL against single.v, then the final netlist
# against single.v with each copy mapped to its source.
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the resolved build folder with its inputs one folder down.

EQUIV_BUILD ?= $(FLOW_ROOT)/build/equiv
EQUIV_DIR = $(shell mkdir -p $(EQUIV_BUILD) && readlink -f $(EQUIV_BUILD))
EQUIV_THREADS := 8
EQUIV_BUDGET_S := 1200
EQUIV_LIBERTY := $(foreach vt,LVT RVT SLVT, \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64, \
	$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_REMOVED_PORTS := scan_out
# A metal-only change is checked by pointing these at its synthesis, layout and spares list.
EQUIV_SYNTH ?= $(FLOW_BUILD)/synth
EQUIV_LAYOUT ?= $(FLOW_BUILD)/final
EQUIV_SPARES ?=
EQUIV_RTL ?= $(FLOW_RTL)

# Job file from a template in tools/equiv: $(call equiv_job,NAME)
equiv_job = sed -e "s|@TOP@|$(FLOW_TOP)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	-e "s|@LIBERTY@|$(shell echo $(EQUIV_LIBERTY) | sed 's/ /, /g')|" $(TOOLS_DIR)/equiv/$(1).yaml > $(EQUIV_DIR)/$(1).yaml

# Only exit 0 passes: 2 is no answer, and can hide a real difference.
equiv_check = cd $(EQUIV_DIR) && start=$$(date +%s); $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
	echo "equiv $(1): exit $$status after $$(( $$(date +%s) - start )) s"; grep -h 'Verdict' $(1).out | cut -c1-400; \
	test $$status -eq 0

.PHONY: equiv
equiv: $(EQUIV_LAYOUT)/$(FLOW_TOP).gds $(EQUIV_SYNTH)/$(FLOW_TOP).v
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/*.yaml $(EQUIV_DIR)/*.json $(EQUIV_DIR)/*.out $(EQUIV_DIR)/*.log
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(FLOW_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp -r $(EQUIV_SYNTH)/stages $(EQUIV_DIR)/in/stages
	python3 $(TOOLS_DIR)/equiv/inputs.py $(if $(EQUIV_SPARES),--spares $(EQUIV_SPARES)) $(EQUIV_LAYOUT)/$(FLOW_TOP).v \
		$(EQUIV_DIR)/in $(EQUIV_REMOVED_PORTS)
	$(call equiv_job,rtl)
	$(call equiv_job,copies)
	$(call equiv_check,rtl)
	$(call equiv_check,copies)
