# POWER AND AREA RECOVERY (RELEASE 1.2)
# Release 1.1's sources with one more patch, synthesized again and laid out
# anew on release 1.0's floorplan and placement scripts. The stages after
# placement are the recovery's own. Included by the top Makefile after the ECO.

LP_DIR      := build/lp
LP_SRC      := $(LP_DIR)/src
LP_SYN_DIR  := $(LP_DIR)/syn
LP_PNR_DIR  := $(LP_DIR)/pnr
LP_PATCHES  := eco/rtl.patch lp/rtl.patch
LP_CONFIG   := signoff/rob_rx_lp.toml
LP_RTL      := $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_NETLIST  := $(LP_SYN_DIR)/$(TOP).v

# PATCHED SOURCES
# The RTL is release 1.1's with the recovery's patch on top. The bench is
# release 1.1's, with nothing else applied.
$(LP_SRC)/sums: FORCE
	@mkdir -p $(@D)
	@sha256sum $(LP_PATCHES) eco/tb.patch $(RTL_FILES) tb/rob_rx_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(LP_SRC)/applied: $(LP_SRC)/sums
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb
	mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	for patch in $(LP_PATCHES) eco/tb.patch; do patch -d $(LP_SRC) -p1 --quiet < $$patch || exit 1; done
	touch $@

.PHONY: lp-sources lp-synth
lp-sources: $(LP_SRC)/applied

# SYNTHESIS
# The same script and constraints as before, on the patched copy. LP_INNER
# keeps the inner make from following the netlist back to this rule.
lp-synth: $(LP_SRC)/applied
	$(MAKE) synth SYN_DIR=$(LP_SYN_DIR) RTL_FILES="$(LP_RTL)" ECO_INNER=1 LP_INNER=1

ifeq ($(LP_INNER),)
$(LP_NETLIST): lp-synth
endif

# FLOORPLAN TO PLACEMENT
# Release 1.0's stages, which fix the outline, pins and macros, on the new
# netlist in a folder of their own. Each stage there still runs only when its
# inputs change in content.
LP_INNER_MAKE = $(MAKE) PNR_DIR=$(LP_PNR_DIR) PNR_NETLIST=$(LP_NETLIST) ECO_INNER=1 LP_INNER=1

.PHONY: lp-place
lp-place: $(LP_NETLIST)
	$(LP_INNER_MAKE) place

# The rules below name the same files as release 1.0's stages do in the inner
# make, so they stand only in the outer one.
ifeq ($(LP_INNER),)
$(LP_PNR_DIR)/place.odb: lp-place

# LAYOUT AFTER PLACEMENT
# The clock tree stage stitches the scan chains again along the tree and
# hangs the SRAM clock gates early. Hold is repaired once, on the routed
# database.
LP_STAGES := cts grt route eco finish

lp_cts_script    := flow/recovery_cts.tcl
lp_grt_script    := flow/recovery_grt.tcl
lp_route_script  := flow/route.tcl
lp_eco_script    := flow/recovery_hold.tcl
lp_finish_script := flow/finish.tcl

lp_cts_inputs    := $(LP_PNR_DIR)/place.odb flow/restitch.tcl flow/stitch.tcl
lp_grt_inputs    := $(LP_PNR_DIR)/cts.odb
lp_route_inputs  := $(LP_PNR_DIR)/grt.odb
lp_eco_inputs    := $(LP_PNR_DIR)/route.odb
lp_finish_inputs := $(LP_PNR_DIR)/eco.odb

lp_cts_output    := $(LP_PNR_DIR)/cts.odb
lp_grt_output    := $(LP_PNR_DIR)/grt.odb
lp_route_output  := $(LP_PNR_DIR)/route.odb
lp_eco_output    := $(LP_PNR_DIR)/eco.odb
lp_finish_output := $(LP_PNR_DIR)/final.odb

LP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(LP_PNR_DIR) PNR_SDC=$(PNR_SDC) \
  PNR_THREADS=$(ROUTE_THREADS) CTS_ARGS="$(CTS_ARGS)"

define lp_stage
$(LP_PNR_DIR)/$(1).sums: $(lp_$(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum flow/corners.tcl $(lp_$(1)_script) $(lp_$(1)_inputs) $(PNR_SDC_ALL) && \
	  echo "$(ROUTE_SETTINGS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(lp_$(1)_output): $(LP_PNR_DIR)/$(1).sums
	@echo "layout, release 1.2: $(1)"
	@start=$$$$(date +%s); \
	$(LP_ENV) $(PNR) -no_splash -exit $(lp_$(1)_script) > $(LP_PNR_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(LP_PNR_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(LP_PNR_DIR)/$(1).time
endef
$(foreach stage,$(LP_STAGES),$(eval $(call lp_stage,$(stage))))

.PHONY: lp-cts lp-grt lp-route lp-eco lp-layout lp-gds
lp-cts: $(LP_PNR_DIR)/cts.odb
lp-grt: $(LP_PNR_DIR)/grt.odb
lp-route: $(LP_PNR_DIR)/route.odb
lp-eco: $(LP_PNR_DIR)/eco.odb
lp-layout: $(LP_PNR_DIR)/final.odb
$(LP_PNR_DIR)/final.def $(LP_PNR_DIR)/final.v: $(LP_PNR_DIR)/final.odb

# GDS
lp-gds: $(LP_PNR_DIR)/final.gds

$(LP_PNR_DIR)/final.gds: $(LP_PNR_DIR)/final.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $(LP_PNR_DIR)/final.def --top $(TOP) $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeram.*' --out $@.new \
	  > $(LP_PNR_DIR)/gds.log 2>&1 || { tail -20 $(LP_PNR_DIR)/gds.log; exit 1; }
	mv -f $@.new $@
	tail -1 $(LP_PNR_DIR)/gds.log
endif

# CHECKS ON RELEASE 1.2'S LAYOUT
# The layout check holds the outline, pins, macro places, chains and layers
# of the routed database before fill. Reports and views are made in folders of
# their own, emptied when the layout changes in content. The layout's files are
# taken as they are (-o), so that the inner make does not follow release 1.0's
# chain of stages into this folder.
LP_REPORT_DIR := $(LP_DIR)/reports
LP_SIM_DIR    := $(LP_DIR)/sim
LP_HELD       := -o $(LP_PNR_DIR)/final.odb -o $(LP_PNR_DIR)/final.gds -o $(LP_PNR_DIR)/final.def \
  -o $(LP_PNR_DIR)/final.v -o $(LP_PNR_DIR)/floorplan.odb -o $(LP_PNR_DIR)/eco.odb

# $(call lp_fresh,FOLDER) empties FOLDER unless it was made from this layout.
define lp_fresh
sha256sum $(LP_PNR_DIR)/final.odb | cut -d' ' -f1 > $(LP_DIR)/layout.sha; \
cmp -s $(LP_DIR)/layout.sha $(1)/layout.sha || { rm -rf $(1); mkdir -p $(1); cp $(LP_DIR)/layout.sha $(1)/layout.sha; }
endef

.PHONY: lp-check-layout lp-scan-shift lp-reset-xcheck lp-own-reports lp-views lp-instance-report lp-power-report
lp-check-layout: $(LP_PNR_DIR)/final.odb
	$(PYTHON) scripts/check_layout.py --floorplan $(LP_PNR_DIR)/floorplan.def \
	  --placed $(LP_PNR_DIR)/eco.def --platform $(PLATFORM_DIR) \
	  --sdc constraints/common.sdc --flow flow/common.tcl

# The chains are those that the clock tree stage stitched.
lp-scan-shift: $(LP_PNR_DIR)/final.odb
	$(MAKE) scan-shift SCAN_NETLIST=$(LP_PNR_DIR)/final.v SCAN_REPORT=$(LP_PNR_DIR)/scan_chains.rpt \
	  SIM_DIR=$(LP_SIM_DIR) $(LP_HELD)

lp-reset-xcheck: $(LP_NETLIST)
	$(MAKE) reset-xcheck RTL_FILES="$(LP_RTL)" RESET_NETLISTS=$(LP_NETLIST) SIM_DIR=$(LP_SIM_DIR) \
	  ECO_INNER=1 LP_INNER=1 -o $(LP_NETLIST)

lp-own-reports: $(LP_PNR_DIR)/final.odb
	@$(call lp_fresh,$(LP_REPORT_DIR))
	$(MAKE) -k own-reports PNR_DIR=$(LP_PNR_DIR) REPORT_DIR=$(LP_REPORT_DIR) REPORT_NAME=$(TOP)_lp $(LP_HELD)

# The delivered views are those of release 1.2.
views: lp-views

lp-views: $(LP_PNR_DIR)/final.gds
	@$(call lp_fresh,$(VIEW_DIR))
	$(MAKE) layout-views PNR_DIR=$(LP_PNR_DIR) $(LP_HELD)

lp-instance-report: $(LP_PNR_DIR)/final.odb
	mkdir -p $(LP_REPORT_DIR)
	$(PYTHON) scripts/report_instances.py --def $(LP_PNR_DIR)/final.def --synth $(LP_NETLIST) \
	  --title "release 1.2" --out $(LP_REPORT_DIR)/instances.rpt

# Power and area by kind from the last sign-off run's per-instance power file.
LP_POWER_FILE := build/signoff/$(TOP)_lp/power/instances.tsv
LP_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

lp-power-report:
	mkdir -p $(LP_REPORT_DIR)
	$(PYTHON) scripts/report_power.py --power $(LP_POWER_FILE) --netlist $(LP_PNR_DIR)/final.v \
	  --synthesized $(LP_NETLIST) --limits signoff/rob_rx.limits.toml $(addprefix --lef ,$(LP_LEFS)) \
	  --out $(LP_REPORT_DIR)/power.rpt

# README PICTURE OF RELEASE 1.2'S LAYOUT
.PHONY: lp-picture
lp-picture: $(LP_PNR_DIR)/final.odb
	rm -f doc/layout.png
	$(MAKE) doc/layout.png PNR_DIR=$(LP_PNR_DIR) $(LP_HELD)

# FUNCTION CHECKS AND SIGN-OFF
.PHONY: lp-function lp-path-report
lp-function: $(LP_SRC)/applied
	$(SIGNOFF) run $(LP_CONFIG) $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/lp_function

lp-path-report:
	mkdir -p $(LP_REPORT_DIR)
	$(PYTHON) scripts/report_paths.py build/signoff/$(TOP)_lp/timing --out $(LP_REPORT_DIR)/paths.rst
