# FAULTS OF THE RTL
# Each patch in tests/faults changes one line of the RTL. Every bench in
# FAULT_BENCHES must pass on the RTL, and one of them must fail on each
# patched copy. A fault that no bench catches fails the target.
FAULT_DIR     := $(SIM_DIR)/faults
FAULTS        := $(sort $(basename $(notdir $(wildcard tests/faults/*.patch))))
FAULT_BENCHES ?= window_back_tb

# $(call fault_runs,NAME,RTL_FOLDER): one line "NAME caught|survived"
define fault_runs
verdict=survived; \
for bench in $(FAULT_BENCHES); do \
  log=$(FAULT_DIR)/$(1)/$$bench.log; status=0; \
  timeout $(SIM_WALL) $(SIM_RUN) $(SIM_SEED) 1 $(SIM_DEFINE) ROB_RX_EB_DEPTH=$(EB_DEPTH) \
    $(SIM_FILES) $(FAULT_DIR)/cells/cells.f $(MACRO_MODELS) $(addprefix $(2)/,$(notdir $(RTL_FILES))) \
    tb/$$bench.sv $(SIM_TOP) $$bench +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 || status=$$?; \
  if [ $$status -gt 1 ]; then echo "faults: $(1) $$bench: exit $$status, see $$log"; exit 1; fi; \
  if tail -1 $$log | grep -qx "BENCH PASS"; then :; \
  elif grep -q "^BENCH FAIL" $$log; then verdict=caught; grep -m 3 "^BENCH FAIL" $$log; \
  else echo "faults: $(1) $$bench: no closing line in $$log"; exit 1; fi; \
done; echo "$(1) $$verdict" >> $(FAULT_DIR)/verdicts.txt
endef

.PHONY: fault-runs
fault-runs: sim-tool $(RTL_FILES) $(foreach bench,$(FAULT_BENCHES),tb/$(bench).sv) $(wildcard tests/faults/*.patch)
	@test -n "$(FAULTS)" || { echo "faults: no patch in tests/faults"; exit 1; }
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)/none
	$(PYTHON) scripts/sim_cells.py --kit $(CELL_KIT) --out $(FAULT_DIR)/cells $(addprefix --macro ,$(MACRO_NAMES))
	@$(call fault_runs,none,rtl)
	@grep -qx "none survived" $(FAULT_DIR)/verdicts.txt || { echo "faults: a bench fails on the RTL"; exit 1; }
	@for fault in $(FAULTS); do \
	  mkdir -p $(FAULT_DIR)/$$fault && cp -r rtl $(FAULT_DIR)/$$fault/ && \
	  patch -d $(FAULT_DIR)/$$fault -p1 -F 0 --quiet < tests/faults/$$fault.patch || exit 1; \
	done
	@$(foreach fault,$(FAULTS),$(call fault_runs,$(fault),$(FAULT_DIR)/$(fault)/rtl);)
	@cat $(FAULT_DIR)/verdicts.txt
	@test $$(grep -c . $(FAULT_DIR)/verdicts.txt) -eq $$(( $(words $(FAULTS)) + 1 )) \
	  || { echo "faults: not every fault has a verdict"; exit 1; }
	@status=0; for fault in $$(awk '$$2 == "survived" && $$1 != "none" {print $$1}' $(FAULT_DIR)/verdicts.txt); do \
	  echo "faults: $$fault survives"; status=1; \
	done; exit $$status
