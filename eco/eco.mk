# FUNCTIONAL ECO (RELEASE 1.1)
# Release 1.0's sources and scripts stay as they are. The change is two
# patches, which are applied to a copy of the sources, and a layout stage on
# release 1.0's routed database after its hold stage. Included by the top
# Makefile after the flow, simulation, report and view includes.

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_SYN_DIR := $(ECO_DIR)/syn
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_CONFIG  := signoff/rob_rx_eco.toml
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST := $(ECO_SYN_DIR)/$(TOP).v

# The start is release 1.0's routed database after its hold stage.
ECO_START   := $(PNR_DIR)/eco.odb

# PATCHED SOURCES
# The copy is made again only when a patch or a source changes in content.
$(ECO_SRC)/sums: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(RTL_FILES) tb/rob_rx_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_SRC)/applied: $(ECO_SRC)/sums
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet < eco/rtl.patch
	patch -d $(ECO_SRC) -p1 --quiet < eco/tb.patch
	touch $@

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/applied

# RESYNTHESIS
# The same synthesis script and constraints as release 1.0, on the patched
# copy. The inner make gets the patched files as RTL_FILES, so it must not
# follow the netlist back to this rule: ECO_INNER marks it.
eco-synth: $(ECO_SRC)/applied
	$(MAKE) synth SYN_DIR=$(ECO_SYN_DIR) RTL_FILES="$(ECO_RTL)" ECO_INNER=1

ifeq ($(ECO_INNER),)
$(ECO_NETLIST): eco-synth
endif

# START NETLIST AND PATCH
# The patch is found by random simulation of the start's netlist against the
# resynthesized one, and copies the new logic up to the nets that both share.
ECO_LIBS := $(foreach group,$(LIB_GROUPS),$(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(MACRO_LIBS)

$(ECO_DIR)/start/start.v: $(ECO_START) flow/write_netlist.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_DB=$< NETLIST_OUT=$@ \
	  $(PNR) -no_splash -exit flow/write_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

$(ECO_DIR)/patch/patch.tcl: $(ECO_DIR)/start/start.v $(ECO_NETLIST) scripts/functional_patch.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/functional_patch.py --old $(ECO_DIR)/start/start.v --new $(ECO_NETLIST) \
	  $(addprefix --liberty ,$(ECO_LIBS)) --hold scan_en=0 --out $(@D) > $(ECO_DIR)/patch.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_DIR)/patch.log; exit 1; }
	tail -1 $(ECO_DIR)/patch.log

.PHONY: eco-patch
eco-patch: $(ECO_DIR)/patch/patch.tcl

# LAYOUT STAGE
# Runs again when the start, the patch or the script change in content.
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(ECO_PNR_DIR) PNR_SDC=$(PNR_SDC) PNR_THREADS=$(ROUTE_THREADS) \
  ECO_START=$(ECO_START) ECO_PATCH=$(ECO_DIR)/patch/patch.tcl

$(ECO_PNR_DIR)/eco.sums: $(ECO_START) $(ECO_DIR)/patch/patch.tcl FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/corners.tcl flow/functional_eco.tcl $(ECO_START) $(ECO_DIR)/patch/patch.tcl $(PNR_SDC_ALL) && \
	  echo "$(ROUTE_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_PNR_DIR)/eco.odb: $(ECO_PNR_DIR)/eco.sums
	@echo "layout: functional eco"
	@start=$$(date +%s); \
	$(ECO_ENV) $(PNR) -no_splash -exit flow/functional_eco.tcl > $(ECO_PNR_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_PNR_DIR)/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" > $(ECO_PNR_DIR)/eco.time

# TIMING IN BOTH MODES
# Each mode's constraints at SS and FF on the stage's own extraction. The
# stage stands only if every check meets with the chip's 8 ps of hold.
ECO_TIMING := $(foreach mode,func shift,$(ECO_PNR_DIR)/eco_$(mode).rpt)

$(ECO_PNR_DIR)/eco_%.rpt: $(ECO_PNR_DIR)/eco.odb flow/mode_timing.tcl constraints/%.sdc constraints/common.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(ECO_PNR_DIR) PNR_SDC=constraints/$*.sdc PNR_THREADS=$(VIEW_THREADS) \
	  TIMING_DB=$< TIMING_SPEF=$(ECO_PNR_DIR)/eco.spef TIMING_OUT=$@ \
	  $(PNR) -no_splash -exit flow/mode_timing.tcl > $(ECO_PNR_DIR)/eco_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_PNR_DIR)/eco_$*.log; exit 1; }

# FINISH AND GDS
# The same finishing script as release 1.0, in the ECO's folder.
$(ECO_PNR_DIR)/final.odb: $(ECO_PNR_DIR)/eco.odb $(ECO_TIMING) flow/finish.tcl
	@echo "layout: finish (eco)"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(ECO_PNR_DIR) PNR_SDC=$(PNR_SDC) PNR_THREADS=$(ROUTE_THREADS) \
	  $(PNR) -no_splash -exit flow/finish.tcl > $(ECO_PNR_DIR)/finish.log 2>&1 \
	  || { tail -20 $(ECO_PNR_DIR)/finish.log; exit 1; }; \
	echo "finish $$(( $$(date +%s) - start )) s" > $(ECO_PNR_DIR)/finish.time

$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v: $(ECO_PNR_DIR)/final.odb

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $(ECO_PNR_DIR)/final.def --top $(TOP) $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeram.*' --out $@.new \
	  > $(ECO_PNR_DIR)/gds.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/gds.log; exit 1; }
	mv -f $@.new $@
	tail -1 $(ECO_PNR_DIR)/gds.log

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_PNR_DIR)/final.odb
eco-gds: $(ECO_PNR_DIR)/final.gds

# CHECKS ON THE ECO'S LAYOUT
# The scan chains are release 1.0's, since the new flops join none. Reports
# and views of the ECO's layout are made in folders of their own, which are
# emptied when the layout changes in content. The layout's files are taken as
# they are (-o), so that the release 1.0 chain of stages is not followed into
# the ECO's folder.
ECO_REPORT_DIR := $(ECO_DIR)/reports
ECO_SIM_DIR    := $(ECO_DIR)/sim
ECO_HELD       := -o $(ECO_PNR_DIR)/final.odb -o $(ECO_PNR_DIR)/final.gds -o $(ECO_PNR_DIR)/final.def \
  -o $(ECO_PNR_DIR)/final.v -o $(PNR_DIR)/floorplan.odb

# $(call eco_fresh,FOLDER) empties FOLDER unless it was made from this layout.
define eco_fresh
sha256sum $(ECO_PNR_DIR)/final.odb | cut -d' ' -f1 > $(ECO_DIR)/layout.sha; \
cmp -s $(ECO_DIR)/layout.sha $(1)/layout.sha || { rm -rf $(1); mkdir -p $(1); cp $(ECO_DIR)/layout.sha $(1)/layout.sha; }
endef

.PHONY: eco-scan-shift eco-reset-xcheck eco-own-reports eco-views views
eco-scan-shift: $(ECO_PNR_DIR)/final.odb
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_PNR_DIR)/final.v SCAN_REPORT=$(PNR_DIR)/scan_chains.rpt \
	  SIM_DIR=$(ECO_SIM_DIR) $(ECO_HELD)

eco-reset-xcheck: $(ECO_NETLIST)
	$(MAKE) reset-xcheck RTL_FILES="$(ECO_RTL)" RESET_NETLISTS=$(ECO_NETLIST) SIM_DIR=$(ECO_SIM_DIR) ECO_INNER=1 \
	  -o $(ECO_NETLIST)

eco-own-reports: $(ECO_PNR_DIR)/final.odb
	@$(call eco_fresh,$(ECO_REPORT_DIR))
	$(MAKE) -k own-reports PNR_DIR=$(ECO_PNR_DIR) REPORT_DIR=$(ECO_REPORT_DIR) REPORT_NAME=$(TOP)_eco \
	  FLOORPLAN_LAYOUT=$(PNR_DIR)/floorplan.odb FLOORPLAN_DEF=$(PNR_DIR)/floorplan.def $(ECO_HELD)

# Release 1.1's views stand in a folder of their own. The delivered views are
# release 1.2's (lp/lp.mk).
ECO_VIEW_DIR := $(ECO_DIR)/views

eco-views: $(ECO_PNR_DIR)/final.gds
	@$(call eco_fresh,$(ECO_VIEW_DIR))
	$(MAKE) layout-views PNR_DIR=$(ECO_PNR_DIR) VIEW_DIR=$(ECO_VIEW_DIR) $(ECO_HELD)

# RESTART RUN ON RELEASE 1.0
# The patched bench's restart run on release 1.0's RTL, for the run record.
# It must fail, and with an OVERFLOW bit that a restart set; the target fails
# if the run passes, stops early, times out or crashes (exit 1 is the
# simulator's for a failing bench), or shows no such bit. The summary counts the
# failures by kind of restart and OVERFLOW bit.
ECO_BASE_DIR := $(ECO_DIR)/release_1.0
ECO_BASE_LOG := $(ECO_BASE_DIR)/restart.log
CORE_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

.PHONY: eco-restart-base
eco-restart-base: sim-tool $(ECO_SRC)/applied $(RTL_FILES)
	rm -rf $(ECO_BASE_DIR)
	$(PYTHON) scripts/sim_cells.py --kit $(CELL_KIT) --out $(ECO_BASE_DIR)/cells $(addprefix --macro ,$(MACRO_NAMES))
	status=0; timeout $(SIM_WALL) $(SIM_RUN) $(SIM_SEED) 1 $(SIM_DEFINE) ROB_RX_EB_DEPTH=$(EB_DEPTH) \
	  $(SIM_FILES) $(ECO_BASE_DIR)/cells/cells.f $(MACRO_MODELS) $(RTL_FILES) $(ECO_SRC)/tb/rob_rx_tb.sv \
	  $(SIM_TOP) rob_rx_tb +test=restart +period_ns=$(CORE_PERIOD_NS) +max_failures=100000 \
	  > $(ECO_BASE_LOG) 2>&1 || status=$$?; \
	if [ $$status -gt 1 ]; then tail -20 $(ECO_BASE_LOG); echo "restart on release 1.0: exit $$status"; exit 1; fi
	grep -qE "^BENCH FAIL: [0-9]+ failures in run restart$$" $(ECO_BASE_LOG) \
	  || { echo "restart on release 1.0: no closing failure line in $(ECO_BASE_LOG)"; exit 1; }
	grep -E "^BENCH FAIL at .*: OVERFLOW\[[0-3]\] .* is 1, expected 0" $(ECO_BASE_LOG) \
	  | sed -E 's/^BENCH FAIL at [0-9.]+ ns: //; s/, offset -?[0-9]+:/:/; s/ \(cycle [0-9]+\)//' \
	  | sort | uniq -c > $(ECO_BASE_DIR)/summary.txt
	test -s $(ECO_BASE_DIR)/summary.txt || { echo "restart on release 1.0: no OVERFLOW bit set by a restart"; exit 1; }
	tail -1 $(ECO_BASE_LOG); cat $(ECO_BASE_DIR)/summary.txt

# MUTANTS OF THE CHANGE
# Each patch in eco/mutants changes one term of the release 1.1 change, on top
# of the patched copy. The restart and overflow runs must pass on the patched
# copy, and one of them must fail on each mutant. A mutant in
# ECO_KNOWN_SURVIVORS is reported and not failed; it is an open item of the
# run record, with its reason. Any other survivor fails the target.
ECO_MUTANT_DIR      := $(ECO_DIR)/mutants
ECO_MUTANTS         := $(sort $(basename $(notdir $(wildcard eco/mutants/*.patch))))
ECO_MUTANT_RUNS     := restart overflow
ECO_KNOWN_SURVIVORS := acq-no-lock

# $(call eco_mutant_runs,NAME,RTL_FOLDER): one line "NAME caught|survived"
define eco_mutant_runs
verdict=survived; \
for run in $(ECO_MUTANT_RUNS); do \
  log=$(ECO_MUTANT_DIR)/$(1)/$$run.log; status=0; \
  timeout $(SIM_WALL) $(SIM_RUN) $(SIM_SEED) 1 $(SIM_DEFINE) ROB_RX_EB_DEPTH=$(EB_DEPTH) \
    $(SIM_FILES) $(ECO_MUTANT_DIR)/cells/cells.f $(MACRO_MODELS) $(addprefix $(2)/,$(notdir $(RTL_FILES))) \
    $(ECO_SRC)/tb/rob_rx_tb.sv $(SIM_TOP) rob_rx_tb +test=$$run +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 || status=$$?; \
  if [ $$status -gt 1 ]; then echo "mutants: $(1) $$run: exit $$status, see $$log"; exit 1; fi; \
  if tail -1 $$log | grep -qx "BENCH PASS"; then :; \
  elif grep -q "^BENCH FAIL" $$log; then verdict=caught; \
  else echo "mutants: $(1) $$run: no closing line in $$log"; exit 1; fi; \
done; echo "$(1) $$verdict" >> $(ECO_MUTANT_DIR)/verdicts.txt
endef

.PHONY: eco-mutants
eco-mutants: sim-tool $(ECO_SRC)/applied $(wildcard eco/mutants/*.patch)
	rm -rf $(ECO_MUTANT_DIR)
	mkdir -p $(ECO_MUTANT_DIR)/none
	$(PYTHON) scripts/sim_cells.py --kit $(CELL_KIT) --out $(ECO_MUTANT_DIR)/cells $(addprefix --macro ,$(MACRO_NAMES))
	@$(call eco_mutant_runs,none,$(ECO_SRC)/rtl)
	@grep -qx "none survived" $(ECO_MUTANT_DIR)/verdicts.txt || { echo "mutants: a run fails on the patched copy"; exit 1; }
	@for mutant in $(ECO_MUTANTS); do \
	  mkdir -p $(ECO_MUTANT_DIR)/$$mutant && cp -r $(ECO_SRC)/rtl $(ECO_MUTANT_DIR)/$$mutant/ && \
	  patch -d $(ECO_MUTANT_DIR)/$$mutant -p1 --quiet < eco/mutants/$$mutant.patch || exit 1; \
	done
	@$(foreach mutant,$(ECO_MUTANTS),$(call eco_mutant_runs,$(mutant),$(ECO_MUTANT_DIR)/$(mutant)/rtl);)
	@cat $(ECO_MUTANT_DIR)/verdicts.txt
	@test $$(grep -c . $(ECO_MUTANT_DIR)/verdicts.txt) -eq $$(( $(words $(ECO_MUTANTS)) + 1 )) \
	  || { echo "mutants: not every mutant has a verdict"; exit 1; }
	@status=0; for mutant in $$(awk '$$2 == "survived" && $$1 != "none" {print $$1}' $(ECO_MUTANT_DIR)/verdicts.txt); do \
	  case " $(ECO_KNOWN_SURVIVORS) " in *" $$mutant "*) echo "mutants: $$mutant survives, an open item";; \
	  *) echo "mutants: $$mutant survives"; status=1;; esac; \
	done; exit $$status

# README PICTURE OF THE ECO'S LAYOUT
.PHONY: eco-picture
eco-picture: $(ECO_PNR_DIR)/final.odb
	rm -f doc/layout.png
	$(MAKE) doc/layout.png PNR_DIR=$(ECO_PNR_DIR) $(ECO_HELD)

# SIGN-OFF OF THE ECO
.PHONY: eco-signoff eco-function eco-path-report
eco-function: $(ECO_SRC)/applied
	$(SIGNOFF) run $(ECO_CONFIG) $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/eco_function

eco-path-report:
	mkdir -p $(ECO_REPORT_DIR)
	$(PYTHON) scripts/report_paths.py build/signoff/$(TOP)_eco/timing --out $(ECO_REPORT_DIR)/paths.rst
