# DERIVATIVE WITH 256 X 128 LINE MACROS (RELEASE 1.5)
# Release 1.4's sources with one more patch, which builds each 256-bit line
# half from two fakeram_256x128 macros, synthesized at release 1.2's clocks and
# laid out anew on release 1.2's outline and pins with a floorplan of its own.
# Included by the top Makefile after release 1.4's rules.

M128_DIR        := build/m128
M128_SRC        := $(M128_DIR)/src
M128_SYN_DIR    := $(M128_DIR)/syn
M128_PNR_DIR    := $(M128_DIR)/pnr
M128_PATCHES    := $(METAL_PATCHES) m128/rtl.patch
M128_TB_PATCHES := $(METAL_TB_PATCHES)
M128_CONFIG     := signoff/rob_rx_m128.toml
M128_SDC        := constraints/flow.sdc
M128_MACROS     := fakeram_256x128 fakeram_256x64
M128_RTL        := $(addprefix $(M128_SRC)/,$(RTL_FILES))
M128_NETLIST    := $(M128_SYN_DIR)/$(TOP).v

# PATCHED SOURCES
$(M128_SRC)/sums: FORCE
	@mkdir -p $(@D)
	@sha256sum $(M128_PATCHES) $(M128_TB_PATCHES) $(RTL_FILES) tb/rob_rx_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(M128_SRC)/applied: $(M128_SRC)/sums
	rm -rf $(M128_SRC)/rtl $(M128_SRC)/tb
	mkdir -p $(M128_SRC)
	cp -r rtl tb $(M128_SRC)/
	for patch in $(M128_PATCHES) $(M128_TB_PATCHES); do patch -d $(M128_SRC) -p1 --quiet < $$patch || exit 1; done
	touch $@

# The derivative's copy must equal release 1.4's patched copy in every file
# but the line memory wrapper, and differ in that one.
M128_CHANGED := rtl/sram_256x256.sv

.PHONY: m128-sources m128-source-diff
m128-sources: $(M128_SRC)/applied

m128-source-diff: $(M128_SRC)/applied $(METAL_SRC)/applied
	diff -r -q $(METAL_SRC)/rtl $(M128_SRC)/rtl | grep -v "$(notdir $(M128_CHANGED)) differ$$" \
	  | { ! grep .; } || { echo "m128: sources differ from release 1.4's beyond the wrapper"; exit 1; }
	cmp $(METAL_SRC)/tb/rob_rx_tb.sv $(M128_SRC)/tb/rob_rx_tb.sv \
	  || { echo "m128: bench differs from release 1.4's"; exit 1; }
	! cmp -s $(METAL_SRC)/$(M128_CHANGED) $(M128_SRC)/$(M128_CHANGED) \
	  || { echo "m128: the wrapper equals release 1.4's"; exit 1; }
	@echo "m128: sources equal release 1.4's patched copy except $(M128_CHANGED)"

# SYNTHESIS
# Release 1.2's script and flow constraints on the patched copy.
M128_INNER_FLAGS := ECO_INNER=1 LP_INNER=1 G58_INNER=1 METAL_INNER=1 M128_INNER=1 SYN_SDC=$(M128_SDC) \
  MACROS="$(M128_MACROS)"

.PHONY: m128-synth
m128-synth: $(M128_SRC)/applied
	$(MAKE) synth SYN_DIR=$(M128_SYN_DIR) RTL_FILES="$(M128_RTL)" $(M128_INNER_FLAGS)

ifeq ($(M128_INNER),)
$(M128_NETLIST): m128-synth

# LAYOUT
# The floorplan is the derivative's own. Power grid, scan swap and placement
# are release 1.0's stages, and spares, the tree, routing and hold are
# release 1.3's, with a global route stage of the derivative's own.
M128_STAGES := floorplan pdn scan place spares cts grt route eco finish

m128_floorplan_script := flow/m128_floorplan.tcl
m128_pdn_script       := flow/pdn.tcl
m128_scan_script      := flow/scan.tcl
m128_place_script     := flow/place.tcl
m128_spares_script    := flow/spares.tcl
m128_cts_script       := flow/grade_cts.tcl
m128_grt_script       := flow/m128_grt.tcl
m128_route_script     := flow/route.tcl
m128_eco_script       := flow/grade_hold.tcl
m128_finish_script    := flow/finish.tcl

m128_floorplan_inputs := $(M128_NETLIST) flow/common.tcl
m128_pdn_inputs       := $(M128_PNR_DIR)/floorplan.odb flow/common.tcl
m128_scan_inputs      := $(M128_PNR_DIR)/pdn.odb flow/common.tcl
m128_place_inputs     := $(M128_PNR_DIR)/scan.odb flow/common.tcl flow/stitch.tcl
m128_spares_inputs    := $(M128_PNR_DIR)/place.odb
m128_cts_inputs       := $(M128_PNR_DIR)/spares.odb flow/restitch.tcl flow/stitch.tcl flow/slack_classes.tcl
m128_grt_inputs       := $(M128_PNR_DIR)/cts.odb flow/slack_classes.tcl
m128_route_inputs     := $(M128_PNR_DIR)/grt.odb
m128_eco_inputs       := $(M128_PNR_DIR)/route.odb
m128_finish_inputs    := $(M128_PNR_DIR)/eco.odb

m128_floorplan_output := $(M128_PNR_DIR)/floorplan.odb
m128_pdn_output       := $(M128_PNR_DIR)/pdn.odb
m128_scan_output      := $(M128_PNR_DIR)/scan.odb
m128_place_output     := $(M128_PNR_DIR)/place.odb
m128_spares_output    := $(M128_PNR_DIR)/spares.odb
m128_cts_output       := $(M128_PNR_DIR)/cts.odb
m128_grt_output       := $(M128_PNR_DIR)/grt.odb
m128_route_output     := $(M128_PNR_DIR)/route.odb
m128_eco_output       := $(M128_PNR_DIR)/eco.odb
m128_finish_output    := $(M128_PNR_DIR)/final.odb

# Placement stages run on PNR_THREADS and the rest on ROUTE_THREADS, as for
# every release.
m128_threads = $(if $(filter floorplan pdn scan place,$(1)),$(PNR_THREADS),$(ROUTE_THREADS))

# The hold stage aims at 8 ps at sign-off plus the largest gap by which
# sign-off read an endpoint worse than that stage on the derivative's first
# sign-off run, 3.86 ps (record R10).
M128_HOLD_MARGIN := 12

M128_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(M128_PNR_DIR) PNR_NETLIST=$(M128_NETLIST) PNR_SDC=$(M128_SDC) \
  CORE_UTILIZATION=$(CORE_UTILIZATION) CTS_ARGS="$(CTS_ARGS)" MACROS="$(M128_MACROS)" HOLD_MARGIN=$(M128_HOLD_MARGIN)

define m128_stage
$(M128_PNR_DIR)/$(1).sums: $(m128_$(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum flow/corners.tcl $(m128_$(1)_script) $(m128_$(1)_inputs) $(M128_SDC) constraints/common.sdc && \
	  echo "threads=$(call m128_threads,$(1)) utilization=$(CORE_UTILIZATION) platform=$(PLATFORM_DIR)" \
	  "cts_args=$(CTS_ARGS) macros=$(M128_MACROS) hold_margin=$(M128_HOLD_MARGIN)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(m128_$(1)_output): $(M128_PNR_DIR)/$(1).sums
	@echo "layout, release 1.5: $(1)"
	@start=$$$$(date +%s); \
	$(M128_ENV) PNR_THREADS=$(call m128_threads,$(1)) $(PNR) -no_splash -exit $(m128_$(1)_script) \
	  > $(M128_PNR_DIR)/$(1).log 2>&1 || { tail -20 $(M128_PNR_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(M128_PNR_DIR)/$(1).time
endef
$(foreach stage,$(M128_STAGES),$(eval $(call m128_stage,$(stage))))

.PHONY: m128-floorplan m128-place m128-spares m128-cts m128-grt m128-route m128-eco m128-layout m128-gds
m128-floorplan: $(M128_PNR_DIR)/floorplan.odb
m128-place: $(M128_PNR_DIR)/place.odb
m128-spares: $(M128_PNR_DIR)/spares.odb
m128-cts: $(M128_PNR_DIR)/cts.odb
m128-grt: $(M128_PNR_DIR)/grt.odb
m128-route: $(M128_PNR_DIR)/route.odb
m128-eco: $(M128_PNR_DIR)/eco.odb
m128-layout: $(M128_PNR_DIR)/final.odb
$(M128_PNR_DIR)/final.def $(M128_PNR_DIR)/final.v: $(M128_PNR_DIR)/final.odb
$(M128_PNR_DIR)/place.def: $(M128_PNR_DIR)/place.odb

# GDS
m128-gds: $(M128_PNR_DIR)/final.gds

$(M128_PNR_DIR)/final.gds: $(M128_PNR_DIR)/final.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $(M128_PNR_DIR)/final.def --top $(TOP) \
	  $(addprefix --lef ,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(M128_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeram.*' --out $@.new \
	  > $(M128_PNR_DIR)/gds.log 2>&1 || { tail -20 $(M128_PNR_DIR)/gds.log; exit 1; }
	mv -f $@.new $@
	tail -1 $(M128_PNR_DIR)/gds.log
endif

# FUNCTION CHECKS
.PHONY: m128-function m128-early
m128-function: $(M128_SRC)/applied
	$(SIGNOFF) run $(M128_CONFIG) $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/m128_function

m128-early: $(M128_PNR_DIR)/place.odb
	$(SIGNOFF) run $(M128_CONFIG) --early $(M128_PNR_DIR)/place.def --out $(CI_DIR)/m128_early

# CHECKS, MODEL CHECK, SRAM GATE PROOF, MUTANTS AND THE BENCH AT RELEASE 1.2'S CLOCKS
include m128/checks.mk
include m128/model.mk
include m128/proof.mk
include m128/mutants.mk
include m128/bench.mk
