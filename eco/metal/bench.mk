# LOCK_LOST RUNS ON RELEASE 1.3
# The patched bench's runs that carry the LOCK_LOST checks, on release 1.3's
# RTL, for the run record. Release 1.3 reads OVERFLOW[11:8] as 0, so each run
# must fail, and with LOCK_LOST lines of its own. The target fails if a run
# passes, stops early, times out or crashes (exit 1 is the simulator's for a
# failing bench), or fails only on other lines. The summary counts the
# failures by run and kind. METAL_BASE_RTL names other sources to run on,
# such as the patched copy's, on which the target must fail.
METAL_LOCK_RUNS     := resets overflow
METAL_BASE_RTL      ?= $(G58_RTL)
METAL_BASE_DIR      ?= $(METAL_DIR)/release_1.3
METAL_CORE_PERIOD_NS = $(shell $(PYTHON) -c "import json; print(json.load(open('eco/metal/design.json'))['clocks'][0]['period_ns'])")

.PHONY: metal-lock-lost-base
metal-lock-lost-base: sim-tool $(METAL_SRC)/applied $(G58_SRC)/applied
	rm -rf $(METAL_BASE_DIR)
	$(PYTHON) scripts/sim_cells.py --kit $(CELL_KIT) --out $(METAL_BASE_DIR)/cells $(addprefix --macro ,$(MACRO_NAMES))
	@for run in $(METAL_LOCK_RUNS); do \
	  log=$(METAL_BASE_DIR)/$$run.log; status=0; \
	  timeout $(SIM_WALL) $(SIM_RUN) $(SIM_SEED) 1 $(SIM_DEFINE) ROB_RX_EB_DEPTH=$(EB_DEPTH) \
	    $(SIM_FILES) $(METAL_BASE_DIR)/cells/cells.f $(MACRO_MODELS) $(METAL_BASE_RTL) $(METAL_SRC)/tb/rob_rx_tb.sv \
	    $(SIM_TOP) rob_rx_tb +test=$$run +period_ns=$(METAL_CORE_PERIOD_NS) +max_failures=100000 \
	    > $$log 2>&1 || status=$$?; \
	  if [ $$status -gt 1 ]; then tail -20 $$log; echo "$$run on release 1.3: exit $$status"; exit 1; fi; \
	  grep -qE "^BENCH FAIL: [0-9]+ failures in run $$run$$" $$log \
	    || { echo "$$run on release 1.3: no closing failure line in $$log"; exit 1; }; \
	  grep -q "^BENCH FAIL at .* ns: LOCK_LOST " $$log \
	    || { echo "$$run on release 1.3: no LOCK_LOST failure in $$log"; exit 1; }; \
	  echo "$$run: $$(grep -c '^BENCH FAIL at' $$log) failures, $$(grep -c '^BENCH FAIL at .* ns: LOCK_LOST ' $$log) of them LOCK_LOST" \
	    >> $(METAL_BASE_DIR)/summary.txt; \
	  grep "^BENCH FAIL at .* ns: LOCK_LOST " $$log \
	    | sed -E "s/^BENCH FAIL at [0-9.]+ ns: /$$run: /; s/ \(OVERFLOW 0x[0-9a-f]+\)$$//" \
	    | sort | uniq -c >> $(METAL_BASE_DIR)/summary.txt; \
	  tail -1 $$log; \
	done
	@cat $(METAL_BASE_DIR)/summary.txt

# MUTANTS OF THE CHANGE
# Each patch in eco/metal/mutants changes one term of the LOCK_LOST logic, on
# top of the patched copy. The bench list's runs that carry the LOCK_LOST
# checks, and the directed bench eco/metal/lock_lost_tb.sv, must pass on the
# patched copy, and one of them must fail on each mutant. A mutant in
# METAL_KNOWN_SURVIVORS is reported and not failed; it is an open item of the
# run record, with its reason. Any other survivor fails the target.
#
# clear-wins lets a write clear a bit in a cycle in which its lane is
# unlocked. The next unlocked cycle sets it again, so only a write in the
# last unlocked cycle before the lock returns leaves a different value. The
# bench list's runs cannot place a write there, since the lock returns at a
# lane clock edge of no fixed phase to cfg_clk and a LANE_STATUS read samples
# at least four cfg_clk cycles away from any write. The directed bench finds
# that cycle from episodes that repeat the same lock return, and clears in
# each cycle from three before it to three after.
METAL_MUTANT_DIR      ?= $(METAL_DIR)/mutants
METAL_MUTANTS         := $(sort $(basename $(notdir $(wildcard eco/metal/mutants/*.patch))))
METAL_KNOWN_SURVIVORS :=
METAL_DIRECTED_TB     := eco/metal/lock_lost_tb.sv

# $(call metal_mutant_runs,NAME,RTL_FOLDER): one line "NAME caught|survived"
define metal_mutant_runs
verdict=survived; \
for run in $(METAL_LOCK_RUNS) lock_lost; do \
  log=$(METAL_MUTANT_DIR)/$(1)/$$run.log; status=0; \
  if [ $$run = lock_lost ]; then bench="$(METAL_DIRECTED_TB) $(SIM_TOP) lock_lost_tb"; \
  else bench="$(METAL_SRC)/tb/rob_rx_tb.sv $(SIM_TOP) rob_rx_tb +test=$$run"; fi; \
  timeout $(SIM_WALL) $(SIM_RUN) $(SIM_SEED) 1 $(SIM_DEFINE) ROB_RX_EB_DEPTH=$(EB_DEPTH) \
    $(SIM_FILES) $(METAL_MUTANT_DIR)/cells/cells.f $(MACRO_MODELS) $(addprefix $(2)/,$(notdir $(RTL_FILES))) \
    $$bench +period_ns=$(METAL_CORE_PERIOD_NS) > $$log 2>&1 \
    || status=$$?; \
  if [ $$status -gt 1 ]; then echo "mutants: $(1) $$run: exit $$status, see $$log"; exit 1; fi; \
  if tail -1 $$log | grep -qx "BENCH PASS"; then :; \
  elif grep -q "^BENCH FAIL" $$log; then verdict=caught; \
  else echo "mutants: $(1) $$run: no closing line in $$log"; exit 1; fi; \
done; echo "$(1) $$verdict" >> $(METAL_MUTANT_DIR)/verdicts.txt
endef

.PHONY: metal-mutants
metal-mutants: sim-tool $(METAL_SRC)/applied $(METAL_DIRECTED_TB) $(wildcard eco/metal/mutants/*.patch)
	rm -rf $(METAL_MUTANT_DIR)
	mkdir -p $(METAL_MUTANT_DIR)/none
	$(PYTHON) scripts/sim_cells.py --kit $(CELL_KIT) --out $(METAL_MUTANT_DIR)/cells $(addprefix --macro ,$(MACRO_NAMES))
	@$(call metal_mutant_runs,none,$(METAL_SRC)/rtl)
	@grep -qx "none survived" $(METAL_MUTANT_DIR)/verdicts.txt || { echo "mutants: a run fails on the patched copy"; exit 1; }
	@for mutant in $(METAL_MUTANTS); do \
	  mkdir -p $(METAL_MUTANT_DIR)/$$mutant && cp -r $(METAL_SRC)/rtl $(METAL_MUTANT_DIR)/$$mutant/ && \
	  patch -d $(METAL_MUTANT_DIR)/$$mutant -p1 --quiet < eco/metal/mutants/$$mutant.patch || exit 1; \
	done
	@$(foreach mutant,$(METAL_MUTANTS),$(call metal_mutant_runs,$(mutant),$(METAL_MUTANT_DIR)/$(mutant)/rtl);)
	@cat $(METAL_MUTANT_DIR)/verdicts.txt
	@test $$(grep -c . $(METAL_MUTANT_DIR)/verdicts.txt) -eq $$(( $(words $(METAL_MUTANTS)) + 1 )) \
	  || { echo "mutants: not every mutant has a verdict"; exit 1; }
	@status=0; for mutant in $$(awk '$$2 == "survived" && $$1 != "none" {print $$1}' $(METAL_MUTANT_DIR)/verdicts.txt); do \
	  case " $(METAL_KNOWN_SURVIVORS) " in *" $$mutant "*) echo "mutants: $$mutant survives, an open item";; \
	  *) echo "mutants: $$mutant survives"; status=1;; esac; \
	done; exit $$status

# DIRECTED BENCH ON THE NETLISTS
# The directed bench of LOCK_LOST on the resynthesized netlist and on the
# ECO's final netlist, where the spare cells carry the bits, in zero delay.
# A run passes only with exit 0 and BENCH PASS as its last line. Given
# release 1.3's final netlist in METAL_GATE_NETLISTS, the target must fail.
METAL_GATE_NETLISTS ?= $(METAL_NETLIST) $(METAL_PNR_DIR)/final.v
METAL_GATE_DIR      ?= $(METAL_DIR)/lock_lost_gates

.PHONY: metal-lock-gates
metal-lock-gates: sim-tool $(METAL_DIRECTED_TB) $(METAL_GATE_NETLISTS)
	rm -rf $(METAL_GATE_DIR)
	$(PYTHON) scripts/sim_cells.py --kit $(CELL_KIT) --out $(METAL_GATE_DIR)/cells \
	  $(addprefix --netlist ,$(METAL_GATE_NETLISTS)) $(addprefix --macro ,$(MACRO_NAMES))
	@status=0; index=0; for netlist in $(METAL_GATE_NETLISTS); do \
	  index=$$((index + 1)); log=$(METAL_GATE_DIR)/run$$index.log; run=0; \
	  timeout $(SIM_WALL) $(SIM_RUN) $(SIM_SEED) 1 $(SIM_GATES) $(SIM_FILES) $(METAL_GATE_DIR)/cells/cells.f \
	    $(MACRO_MODELS) $$netlist $(METAL_DIRECTED_TB) $(SIM_TOP) lock_lost_tb +period_ns=$(METAL_CORE_PERIOD_NS) \
	    > $$log 2>&1 || run=$$?; \
	  if [ $$run -eq 0 ] && tail -1 $$log | grep -qx "BENCH PASS"; then echo "$$netlist: BENCH PASS ($$log)"; \
	  else echo "$$netlist: exit $$run, $$(tail -1 $$log) ($$log)"; status=1; fi; \
	done; exit $$status
