# METAL-ONLY ECO ON THE 58G GRADE (RELEASE 1.4)
# Release 1.3's sources, patches and layout stay as they are. The change is a
# patch of the RTL and one of the bench, applied after release 1.3's patches
# to a copy, and a layout stage on release 1.3's routed database that wires
# spare cells only. Included by the top Makefile after the grade's rules.

METAL_DIR        := build/metal
METAL_SRC        := $(METAL_DIR)/src
METAL_SYN_DIR    := $(METAL_DIR)/syn
METAL_PNR_DIR    := $(METAL_DIR)/pnr
METAL_PATCHES    := $(G58_PATCHES) eco/metal/rtl.patch
METAL_TB_PATCHES := $(G58_TB_PATCHES) $(wildcard eco/metal/tb.patch)
METAL_CONFIG     := signoff/rob_rx_metal.toml
METAL_RTL        := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_NETLIST    := $(METAL_SYN_DIR)/$(TOP).v

# PATCHED SOURCES
$(METAL_SRC)/sums: FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_PATCHES) $(METAL_TB_PATCHES) $(RTL_FILES) tb/rob_rx_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(METAL_SRC)/applied: $(METAL_SRC)/sums
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES) $(METAL_TB_PATCHES); do patch -d $(METAL_SRC) -p1 --quiet < $$patch || exit 1; done
	touch $@

.PHONY: metal-sources metal-synth metal-function
metal-sources: $(METAL_SRC)/applied

# RESYNTHESIS
# The grade's synthesis script and flow constraints on the patched copy, built
# like release 1.3's netlist from that run's choices, so that sign-off can
# prove the layout against it. The layout keeps release 1.3's cells, so this
# netlist is the reference of the equivalence check only.
METAL_INNER_FLAGS := ECO_INNER=1 LP_INNER=1 G58_INNER=1 METAL_INNER=1 SYN_SDC=$(G58_SDC)
METAL_LIKE        := $(G58_SYN_DIR)/reports/choices.txt

metal-synth: $(METAL_SRC)/applied $(G58_NETLIST)
	test -s $(METAL_LIKE)
	$(MAKE) synth SYN_DIR=$(METAL_SYN_DIR) RTL_FILES="$(METAL_RTL)" SYN_LIKE=$(METAL_LIKE) $(METAL_INNER_FLAGS) \
	  -o $(METAL_LIKE)

ifeq ($(METAL_INNER),)
$(METAL_NETLIST): metal-synth
endif

# FUNCTION CHECKS
metal-function: $(METAL_SRC)/applied
	$(SIGNOFF) run $(METAL_CONFIG) $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/metal_function

# LAYOUT STAGE
# Runs again when the start database, a script or the settings change in
# content. The steps, in one rule since together they take about a minute:
# wire the spares, hold every other net's wires as special wiring, check that
# the held wires are the start's, route the change's nets, splice their
# wiring into the start's DEF, then check the result and write the netlist and
# reports.
METAL_START   := $(G58_PNR_DIR)/final.odb
METAL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
METAL_SCRIPTS := flow/corners.tcl flow/metal_connect.tcl flow/metal_route.tcl flow/metal_finish.tcl \
  scripts/held_wire_def.py scripts/compare_held_wires.py scripts/splice_routes.py
METAL_ENV      = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(METAL_PNR_DIR) PNR_SDC=$(G58_SDC) PNR_THREADS=$(PNR_THREADS) \
  METAL_START=$(METAL_START)

$(METAL_PNR_DIR)/eco.sums: $(METAL_START) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(METAL_SCRIPTS) $(METAL_START) $(G58_SDC) constraints/common.sdc && \
	  echo "threads=$(PNR_THREADS) platform=$(PLATFORM_DIR)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(METAL_PNR_DIR)/final.odb: $(METAL_PNR_DIR)/eco.sums
	@echo "layout, release 1.4: metal eco"
	@start=$$(date +%s); \
	rm -f $(METAL_PNR_DIR)/final.*; \
	$(METAL_ENV) $(PNR) -no_splash -exit flow/metal_connect.tcl > $(METAL_PNR_DIR)/connect.log 2>&1 \
	  || { tail -20 $(METAL_PNR_DIR)/connect.log; exit 1; }; \
	$(OPENROAD) -python -exit scripts/held_wire_def.py --def $(METAL_PNR_DIR)/patched.def $(addprefix --lef ,$(METAL_LEFS)) \
	  --nets $(METAL_PNR_DIR)/change_nets.txt --extend $(METAL_PNR_DIR)/extend_nets.txt --out $(METAL_PNR_DIR)/held.def \
	  > $(METAL_PNR_DIR)/held.log 2>&1 || { tail -20 $(METAL_PNR_DIR)/held.log; exit 1; }; \
	$(OPENROAD) -python -exit scripts/compare_held_wires.py --def $(METAL_PNR_DIR)/patched.def --held $(METAL_PNR_DIR)/held.def \
	  $(addprefix --lef ,$(METAL_LEFS)) --nets $(METAL_PNR_DIR)/change_nets.txt --extend $(METAL_PNR_DIR)/extend_nets.txt \
	  > $(METAL_PNR_DIR)/held_check.log 2>&1 || { tail -20 $(METAL_PNR_DIR)/held_check.log; exit 1; }; \
	grep -qx "compare_held_wires: PASS" $(METAL_PNR_DIR)/held_check.log \
	  || { echo "metal eco: the held wires differ from the start"; exit 1; }; \
	$(METAL_ENV) $(PNR) -no_splash -exit flow/metal_route.tcl > $(METAL_PNR_DIR)/route.log 2>&1 \
	  || { tail -20 $(METAL_PNR_DIR)/route.log; exit 1; }; \
	cat $(METAL_PNR_DIR)/change_nets.txt $(METAL_PNR_DIR)/extend_nets.txt > $(METAL_PNR_DIR)/routed_nets.txt; \
	$(PYTHON) scripts/splice_routes.py --patched $(METAL_PNR_DIR)/patched.def --routed $(METAL_PNR_DIR)/routed.def \
	  --held $(METAL_PNR_DIR)/held.def --nets $(METAL_PNR_DIR)/routed_nets.txt --out $(METAL_PNR_DIR)/final.def \
	  > $(METAL_PNR_DIR)/splice.log 2>&1 || { tail -20 $(METAL_PNR_DIR)/splice.log; exit 1; }; \
	$(METAL_ENV) $(PNR) -no_splash -exit flow/metal_finish.tcl > $(METAL_PNR_DIR)/finish.log 2>&1 \
	  || { rm -f $@; tail -20 $(METAL_PNR_DIR)/finish.log; exit 1; }; \
	echo "metal eco $$(( $$(date +%s) - start )) s" > $(METAL_PNR_DIR)/eco.time

$(METAL_PNR_DIR)/final.def $(METAL_PNR_DIR)/final.v: $(METAL_PNR_DIR)/final.odb

# GDS
$(METAL_PNR_DIR)/final.gds: $(METAL_PNR_DIR)/final.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $(METAL_PNR_DIR)/final.def --top $(TOP) $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeram.*' --out $@.new \
	  > $(METAL_PNR_DIR)/gds.log 2>&1 || { tail -20 $(METAL_PNR_DIR)/gds.log; exit 1; }
	mv -f $@.new $@
	tail -1 $(METAL_PNR_DIR)/gds.log

.PHONY: metal-layout metal-gds
metal-layout: $(METAL_PNR_DIR)/final.odb
metal-gds: $(METAL_PNR_DIR)/final.gds

# CHECKS ON THE ECO'S LAYOUT
# As for release 1.3, in folders of the ECO's own. The scan chains are release
# 1.3's, since no spare joins a chain. The four-state check runs on the
# resynthesized netlist and on the ECO's final netlist, which alone carries the
# spare gates and flops of the change. The final netlist's chains end on scan
# flops without a reset, so its scan_out is left out there.
METAL_REPORT_DIR := $(METAL_DIR)/reports
METAL_SIM_DIR    := $(METAL_DIR)/sim
METAL_VIEW_DIR   := $(METAL_DIR)/views
METAL_HELD       := -o $(METAL_PNR_DIR)/final.odb -o $(METAL_PNR_DIR)/final.gds -o $(METAL_PNR_DIR)/final.def \
  -o $(METAL_PNR_DIR)/final.v $(G58_HELD)
METAL_FLOORPLAN  := FLOORPLAN_LAYOUT=$(G58_PNR_DIR)/floorplan.odb FLOORPLAN_DEF=$(G58_PNR_DIR)/floorplan.def

# $(call metal_fresh,FOLDER) empties FOLDER unless it was made from this layout.
define metal_fresh
sha256sum $(METAL_PNR_DIR)/final.odb | cut -d' ' -f1 > $(METAL_DIR)/layout.sha; \
cmp -s $(METAL_DIR)/layout.sha $(1)/layout.sha || { rm -rf $(1); mkdir -p $(1); cp $(METAL_DIR)/layout.sha $(1)/layout.sha; }
endef

.PHONY: metal-scan-shift metal-reset-xcheck metal-own-reports metal-views metal-instance-report \
  metal-power-report metal-path-report metal-classes metal-signoff

metal-scan-shift: $(METAL_PNR_DIR)/final.odb
	$(MAKE) scan-shift SCAN_NETLIST=$(METAL_PNR_DIR)/final.v SCAN_REPORT=$(G58_PNR_DIR)/scan_chains.rpt \
	  SIM_DIR=$(METAL_SIM_DIR) $(METAL_HELD)

metal-reset-xcheck: $(METAL_NETLIST) $(METAL_PNR_DIR)/final.odb
	$(MAKE) reset-xcheck RTL_FILES="$(METAL_RTL)" RESET_NETLISTS=$(METAL_NETLIST) SIM_DIR=$(METAL_SIM_DIR)/synthesized \
	  $(METAL_INNER_FLAGS) -o $(METAL_NETLIST)
	$(MAKE) reset-xcheck RTL_FILES="$(METAL_RTL)" RESET_NETLISTS=$(METAL_PNR_DIR)/final.v RESET_GATE_ARGS=+skip_scan_out \
	  SIM_DIR=$(METAL_SIM_DIR)/final $(METAL_INNER_FLAGS) $(METAL_HELD)

metal-own-reports: $(METAL_PNR_DIR)/final.odb
	@$(call metal_fresh,$(METAL_REPORT_DIR)/own)
	$(MAKE) -k own-reports PNR_DIR=$(METAL_PNR_DIR) REPORT_DIR=$(METAL_REPORT_DIR)/own REPORT_NAME=$(TOP)_metal $(G58_SDC_FLAGS) \
	  $(METAL_FLOORPLAN) $(METAL_HELD)

metal-views: $(METAL_PNR_DIR)/final.gds
	@$(call metal_fresh,$(METAL_VIEW_DIR))
	$(MAKE) layout-views PNR_DIR=$(METAL_PNR_DIR) VIEW_DIR=$(METAL_VIEW_DIR) PNR_SDC=$(G58_SDC) $(G58_SDC_FLAGS) \
	  $(METAL_HELD)

views: metal-views

metal-instance-report: $(METAL_PNR_DIR)/final.odb
	mkdir -p $(METAL_REPORT_DIR)
	$(PYTHON) scripts/report_instances.py --def $(METAL_PNR_DIR)/final.def --synth $(G58_NETLIST) \
	  --title "release 1.4" --spares spare_ --out $(METAL_REPORT_DIR)/instances.rpt

# Power and area by kind from the last sign-off run's per-instance power file.
METAL_POWER_FILE := build/signoff/$(TOP)_metal/power/instances.tsv

metal-power-report:
	mkdir -p $(METAL_REPORT_DIR)
	$(PYTHON) scripts/report_power.py --power $(METAL_POWER_FILE) --netlist $(METAL_PNR_DIR)/final.v \
	  --synthesized $(G58_NETLIST) --limits signoff/rob_rx_58g.limits.toml $(addprefix --lef ,$(LP_LEFS)) \
	  --spares spare_ --out $(METAL_REPORT_DIR)/power.rpt

metal-path-report:
	mkdir -p $(METAL_REPORT_DIR)
	$(PYTHON) scripts/report_paths.py build/signoff/$(TOP)_metal/timing --out $(METAL_REPORT_DIR)/paths.rst

# Slack by class in both modes at every corner, with the ECO's sign-off run.
metal-classes:
	$(MAKE) g58-classes G58_TIMING_RUN=build/signoff/$(TOP)_metal G58_CLASS_DEF=$(METAL_PNR_DIR)/final.def \
	  G58_CLASS_DIR=$(METAL_REPORT_DIR)/classes

# SIGN-OFF OF THE ECO
# The ECO alone, with the own checks on its layout. METAL_SIGNOFF_FLAGS=--record
# writes its rows of runs/signoff.csv.
METAL_SIGNOFF_FLAGS ?=

metal-signoff: metal-gds $(METAL_NETLIST)
	status=0; \
	$(MAKE) metal-check-layout || status=1; \
	$(MAKE) metal-change-list || status=1; \
	$(MAKE) metal-views || status=1; \
	$(MAKE) metal-scan-shift || status=1; \
	$(MAKE) metal-reset-xcheck || status=1; \
	$(MAKE) metal-own-reports || status=1; \
	$(MAKE) metal-instance-report || status=1; \
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) $(METAL_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) metal-power-report || status=1; \
	$(MAKE) metal-path-report || status=1; \
	$(MAKE) metal-classes || status=1; \
	$(MAKE) metal-touched || status=1; \
	exit $$status

include eco/metal/bench.mk
-include eco/metal/reports.mk
