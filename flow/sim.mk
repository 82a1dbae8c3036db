# SIMULATION
# Included by the top Makefile after flow/flow.mk, which names the layout
# folder (PNR_DIR) and the platform (PLATFORM_DIR). The simulator's own
# options stand in tools/sim.mk.
include tools/sim.mk

SIM_DIR       := build/sim
SIM_WALL      ?= 900
SIM_SEED_NUMBER ?= 1
CELL_KIT      := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS  := $(foreach macro,$(MACROS),tb/models/$(macro).sv)
MACRO_NAMES   := $(MACROS)

# Runs one simulation into a log, with a wall-clock limit, and passes only on
# exit 0 with the bench's closing line showing no failure. The expansion is a
# single shell command, so several runs can follow one another in a recipe.
# $(call sim_run,LOG,CLOSING,ARGUMENTS)
define sim_run
mkdir -p $(dir $(1)); start=$$(date +%s%N); \
timeout $(SIM_WALL) $(SIM_RUN) $(SIM_SEED) $(SIM_SEED_NUMBER) $(3) > $(1) 2>&1; status=$$?; \
echo "$(1): $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit $$status" | tee $(1:.log=.time); \
grep -E "^$(2):" $(1); \
if [ $$status -eq 124 ]; then echo "simulation: time-out after $(SIM_WALL) s"; exit 1; fi; \
if [ $$status -ne 0 ]; then tail -20 $(1); echo "simulation: exit $$status, see $(1)"; exit 1; fi; \
grep -qE "^$(2):.* 0 failed$$" $(1) || { echo "simulation: no passing result line in $(1)"; exit 1; }
endef

.PHONY: sim-tool
sim-tool:
	@command -v $(firstword $(SIM)) > /dev/null || { echo "simulation: the simulator $(firstword $(SIM)) is not installed"; exit 1; }

# SCAN SHIFT
# Shifts a random pattern through all 20 chains of the stitched netlist at
# once and compares each scan_out, and the report's first and last flop,
# against the chain report.
SCAN_NETLIST ?= $(PNR_DIR)/place.v
SCAN_REPORT  ?= $(PNR_DIR)/scan_chains.rpt
SCAN_DIR     := $(SIM_DIR)/scan

.PHONY: scan-shift
scan-shift: sim-tool $(SCAN_NETLIST) $(SCAN_REPORT)
	rm -rf $(SCAN_DIR)
	$(PYTHON) scripts/sim_cells.py --kit $(CELL_KIT) --out $(SCAN_DIR)/cells --netlist $(SCAN_NETLIST) \
	  $(addprefix --macro ,$(MACRO_NAMES))
	$(PYTHON) scripts/scan_bench.py --report $(SCAN_REPORT) --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)
	@$(call sim_run,$(SCAN_DIR)/shift.log,scan shift,$(SIM_GATES) $(SIM_FILES) $(SCAN_DIR)/cells/cells.f \
	  $(MACRO_MODELS) $(SCAN_NETLIST) $(SIM_INCLUDE) $(SCAN_DIR) tests/scan/scan_shift_tb.sv $(SIM_TOP) scan_shift_tb)

# RESET X-CHECK
# Every flop starts unknown, all six resets are held for the specification's
# minimum with the clocks running, and every control output must then be
# known in every cycle. The RTL runs with the kit's clock gate model, and each
# netlist in RESET_NETLISTS with the cell models.
RESET_DIR      := $(SIM_DIR)/reset
RESET_NETLISTS ?= $(SYN_NETLIST)
RESET_GATE_ARGS ?=
RESET_BENCH    := tests/reset/reset_xcheck_tb.sv
reset_log       = $(RESET_DIR)/$(notdir $(patsubst %/,%,$(dir $(1))))_$(basename $(notdir $(1))).log

.PHONY: reset-xcheck
reset-xcheck: sim-tool $(RTL_FILES) $(RESET_NETLISTS)
	rm -rf $(RESET_DIR)
	$(PYTHON) scripts/sim_cells.py --kit $(CELL_KIT) --out $(RESET_DIR)/cells \
	  $(addprefix --netlist ,$(RESET_NETLISTS)) $(addprefix --macro ,$(MACRO_NAMES))
	@$(call sim_run,$(RESET_DIR)/rtl.log,reset x-check,$(SIM_DEFINE) ROB_RX_EB_DEPTH=$(EB_DEPTH) $(SIM_FILES) \
	  $(RESET_DIR)/cells/cells.f $(MACRO_MODELS) $(RTL_FILES) $(RESET_BENCH) $(SIM_TOP) reset_xcheck_tb)
	@$(foreach netlist,$(RESET_NETLISTS),$(call sim_run,$(call reset_log,$(netlist)),reset x-check,\
	  $(SIM_GATES) $(SIM_FILES) $(RESET_DIR)/cells/cells.f $(MACRO_MODELS) $(netlist) $(RESET_BENCH) $(SIM_TOP) reset_xcheck_tb \
	  $(RESET_GATE_ARGS));)
