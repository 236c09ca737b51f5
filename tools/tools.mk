# TOOL COMMANDS
# Included by flow/flow.mk. Paths count from the repository root, where make runs.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_THREADS := 8
PNR_THREADS := 8

GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
POPPY := poppy

# Synthesis: $(call synth_run,OUT_DIR,TOP,FILES,SDC)
synth_run = SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
	SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) --run-record $(1)/run.json $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# Layout stage: $(call pnr_run,SCRIPT,LOG). The stage scripts take their files from the
# environment (flow/flow.mk) and call the hooks here for laypnr's own commands.
pnr_run = FLOW_HOOKS=$(TOOLS_DIR)/hooks PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null \
	|| { grep -E '^(Error|FAIL)|ERROR' $(2) | tail -20; exit 1; }

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version

# Stops early when a tool is not installed.
.PHONY: tools_check
tools_check:
	@for command in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$command >/dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done

# Metal-only ECO: $(call eco_map_run,DIR) maps DIR/cone.v onto the spare kinds as DIR/mapped.v.
ECO_KINDS := NAND2x1 NOR2x1 INVx1 AOI21x1 OAI21x1 AO22x1 XOR2x1 XNOR2x1 BUFx2 TIEHIx1 TIELOx1
eco_map_run = ECO_DIR=$(1) ECO_KINDS="$(ECO_KINDS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) $(TOOLS_DIR)/eco_map.tcl > $(1)/map.log 2>&1 || { tail -20 $(1)/map.log; exit 1; }
