# SIMULATION CHECKS
# Included from the top Makefile after flow/flow.mk, which sets FLOW_RTL, FLOW_BUILD, FLOW_TOP,
# PLATFORM_DIR and POPPY. Both checks run in four states.

SIM_BUILD := build/simcheck
SIM_THREADS := 4
SIM_SEED ?= 1
PYTHON ?= python3

SIM_MACROS := $(addprefix tb/macros/,fakeram_256x64.v fakeregfile_128x64.v fakeregfile_32x46.v fakeregfile_64x64.v)
SIM_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
SIM_CELLS := $(addprefix $(SIM_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(SIM_CELL_DIR)/empty.v

sim_run = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED)

# $(call sim_result,LOG,WORD,LINES): the last LINES of LOG, and failure unless the run exited 0 and
# printed "WORD PASS".
sim_result = status=$$?; grep -v ': warning:' $(1) | tail -$(3); \
	[ $$status -eq 0 ] && grep -q '^$(2) PASS' $(1)

.PHONY: reset_x reset_random scan_shift

# FOUR-STATE RESET
# RESET_X_PATCH=FILE runs on a copy of rtl/ with that patch applied (patch -p1 from the root).
RESET_X_DIR := $(SIM_BUILD)/reset_x
RESET_X_PATCH ?=
RESET_EDGES ?= 6
RESET_X_RTL = $(if $(RESET_X_PATCH),$(addprefix $(RESET_X_DIR)/rtl/,$(notdir $(FLOW_RTL))),$(FLOW_RTL))

# The clock gate here is the testbench's own model, in which an unknown enable gives no edge.
RESET_X_CLOCK_GATE := tb/icg_x_model.v

reset_x: $(FLOW_RTL) $(SIM_MACROS) $(RESET_X_CLOCK_GATE) tb/clock_gate_check.sv tb/reset_x_tb.sv $(RESET_X_PATCH)
	rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)
	$(if $(RESET_X_PATCH),mkdir -p $(RESET_X_DIR)/rtl && cp $(FLOW_RTL) $(RESET_X_DIR)/rtl/ && \
	  patch -s -d $(RESET_X_DIR) -p1 < $(RESET_X_PATCH))
	printf '%s\n' $(RESET_X_RTL) $(SIM_MACROS) $(RESET_X_CLOCK_GATE) tb/clock_gate_check.sv tb/reset_x_tb.sv > $(RESET_X_DIR)/files.f
	$(sim_run) -f $(RESET_X_DIR)/files.f --top reset_x_tb +reset_edges=$(RESET_EDGES) \
	  > $(RESET_X_DIR)/sim.log 2>&1; $(call sim_result,$(RESET_X_DIR)/sim.log,RESET_X,14)

# RANDOM START
# The same bench from a two-state random start of every register and memory, one run a seed.
# Four states cannot show a register whose unknown value a case statement sends to its default
# branch. RESET_X_PATCH applies here too.
RESET_RANDOM_DIR := $(SIM_BUILD)/reset_random
RESET_SEEDS ?= 1 2 3 4 5 6
RESET_RANDOM_RTL = $(if $(RESET_X_PATCH),$(addprefix $(RESET_RANDOM_DIR)/rtl/,$(notdir $(FLOW_RTL))),$(FLOW_RTL))

reset_random: $(FLOW_RTL) $(SIM_MACROS) $(RESET_X_CLOCK_GATE) tb/clock_gate_check.sv tb/reset_x_tb.sv $(RESET_X_PATCH)
	rm -rf $(RESET_RANDOM_DIR) && mkdir -p $(RESET_RANDOM_DIR)
	$(if $(RESET_X_PATCH),mkdir -p $(RESET_RANDOM_DIR)/rtl && cp $(FLOW_RTL) $(RESET_RANDOM_DIR)/rtl/ && \
	  patch -s -d $(RESET_RANDOM_DIR) -p1 < $(RESET_X_PATCH))
	printf '%s\n' $(RESET_RANDOM_RTL) $(SIM_MACROS) $(RESET_X_CLOCK_GATE) tb/clock_gate_check.sv tb/reset_x_tb.sv > $(RESET_RANDOM_DIR)/files.f
	for seed in $(RESET_SEEDS); do \
	  $(sim_run) -f $(RESET_RANDOM_DIR)/files.f --top reset_x_tb +reset_edges=$(RESET_EDGES) \
	    --two-state=random:$$seed --two-state-module $(FLOW_TOP) > $(RESET_RANDOM_DIR)/seed_$$seed.log 2>&1; \
	  status=$$?; echo "seed $$seed: $$(grep -o -E 'RESET_X (PASS|FAIL).*' $(RESET_RANDOM_DIR)/seed_$$seed.log)"; \
	  [ $$status -eq 0 ] && grep -q '^RESET_X PASS' $(RESET_RANDOM_DIR)/seed_$$seed.log || failed=1; \
	done; [ -z "$$failed" ]

# ONE BENCH RUN
# The testbench's run of BENCH_CASE in four states, for a planted fault. BENCH_PATCH=FILE runs it
# on a copy of rtl/ with that patch applied (patch -p1 from the root). The first errors are
# shown, since the bench still ends in BENCH PASS after a design assertion has failed.
BENCH_CASE_DIR := $(SIM_BUILD)/bench_case
BENCH_CASE ?= workload
BENCH_READY ?= high
BENCH_SEED ?= 1
BENCH_PATCH ?=
BENCH_CASE_RTL = $(if $(BENCH_PATCH),$(addprefix $(BENCH_CASE_DIR)/rtl/,$(notdir $(FLOW_RTL))),$(FLOW_RTL))

.PHONY: bench_case
bench_case: $(FLOW_RTL) $(SIM_MACROS) $(RESET_X_CLOCK_GATE) tb/axis_checker.sv tb/centaury_prs_tb.sv $(BENCH_PATCH)
	rm -rf $(BENCH_CASE_DIR) && mkdir -p $(BENCH_CASE_DIR)
	$(if $(BENCH_PATCH),mkdir -p $(BENCH_CASE_DIR)/rtl && cp $(FLOW_RTL) $(BENCH_CASE_DIR)/rtl/ && \
	  patch -s -d $(BENCH_CASE_DIR) -p1 < $(BENCH_PATCH))
	printf '%s\n' $(BENCH_CASE_RTL) $(SIM_MACROS) $(RESET_X_CLOCK_GATE) tb/axis_checker.sv tb/centaury_prs_tb.sv \
	  > $(BENCH_CASE_DIR)/files.f
	$(sim_run) -f $(BENCH_CASE_DIR)/files.f --top centaury_prs_tb \
	  +case=$(BENCH_CASE) +ready=$(BENCH_READY) +seed=$(BENCH_SEED) > $(BENCH_CASE_DIR)/sim.log 2>&1; \
	  status=$$?; grep -m 4 '^ERROR' $(BENCH_CASE_DIR)/sim.log; grep '^BENCH ' $(BENCH_CASE_DIR)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_CASE_DIR)/sim.log

# SCAN SHIFT
# The kit has Verilog models of its RVT cells only. LVT and SLVT cells have the same function,
# so their models are copies under the other names.
SCAN_NETLIST ?= $(FLOW_BUILD)/final/$(FLOW_TOP).v
SCAN_DEF ?= $(FLOW_BUILD)/final/$(FLOW_TOP).def
SCAN_DIR := $(SIM_BUILD)/scan_shift
SCAN_SHIFT_ARGS ?=

scan_shift: $(SCAN_NETLIST) $(SCAN_DEF) $(SIM_MACROS) $(SIM_CELLS) tb/scan_chains.py tb/scan_shift_tb.sv
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(PYTHON) tb/scan_chains.py --netlist $(SCAN_NETLIST) --def $(SCAN_DEF) --out $(SCAN_DIR)/chains.txt \
	  > $(SCAN_DIR)/chains.log || { grep -E 'ERROR|FAIL' $(SCAN_DIR)/chains.log; exit 1; }
	tail -2 $(SCAN_DIR)/chains.log
	for flavour in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(SIM_CELLS) > $(SCAN_DIR)/cells_$$flavour.v || exit 1; \
	done
	printf '%s\n' -nospecify $(SIM_CELLS) $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v $(SIM_MACROS) \
	  $(SCAN_NETLIST) tb/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(sim_run) -f $(SCAN_DIR)/files.f --top scan_shift_tb +chains=$(SCAN_DIR)/chains.txt $(SCAN_SHIFT_ARGS) \
	  > $(SCAN_DIR)/sim.log 2>&1; $(call sim_result,$(SCAN_DIR)/sim.log,SCAN_SHIFT,20)

# WORKLOAD ACTIVITY
# The testbench's workload run on a layout stage's netlist, with the toggles of every net of the
# design written as SAIF for the flow's power estimate. The run has no cell delays, as sign-off's.
POWER_STAGE ?= final
POWER_NETLIST = $(if $(filter cts,$(POWER_STAGE)),$(FLOW_BUILD)/4_cts.v,$(FLOW_BUILD)/final/$(FLOW_TOP).v)
POWER_ACTIVITY_DIR := $(SIM_BUILD)/power_$(POWER_STAGE)
POWER_WORKLOAD := +case=workload +ready=high +period_ns=0.625

.PHONY: power_activity
power_activity: $(SIM_MACROS) $(SIM_CELLS) tb/power_tb.sv
	rm -rf $(POWER_ACTIVITY_DIR) && mkdir -p $(POWER_ACTIVITY_DIR)
	for flavour in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(SIM_CELLS) > $(POWER_ACTIVITY_DIR)/cells_$$flavour.v || exit 1; \
	done
	$(POPPY) verilate --binary --timing --trace-saif --trace-underscore -j $(SIM_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --Mdir $(POWER_ACTIVITY_DIR)/obj --top-module power_tb -o power_sim \
	  $(SIM_CELLS) $(POWER_ACTIVITY_DIR)/cells_L.v $(POWER_ACTIVITY_DIR)/cells_SL.v $(SIM_MACROS) \
	  $(POWER_NETLIST) tb/axis_checker.sv tb/centaury_prs_tb.sv tb/power_tb.sv \
	  > $(POWER_ACTIVITY_DIR)/build.log 2>&1 || { tail -20 $(POWER_ACTIVITY_DIR)/build.log; exit 1; }
	$(POWER_ACTIVITY_DIR)/obj/power_sim $(POWER_WORKLOAD) +saif=$(POWER_ACTIVITY_DIR)/activity.saif \
	  +verilator+rand+reset+2 +verilator+seed+1 > $(POWER_ACTIVITY_DIR)/run.log 2>&1; \
	  $(call sim_result,$(POWER_ACTIVITY_DIR)/run.log,BENCH,4)
