# LAYOUT THROUGH PLACEMENT
# Included by the top Makefile after tools/tools.mk, which names the router
# (PNR), the synthesized netlist (SYN_NETLIST) and the flow SDC (SYN_SDC).

PNR_DIR          := build/pnr
PNR_THREADS      := 4
CORE_UTILIZATION := 54
PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
PNR_NETLIST      ?= $(SYN_NETLIST)
PNR_SDC          ?= $(SYN_SDC)
OPENROAD         ?= openroad

PNR_STAGES   := floorplan pdn scan place
PNR_SDC_ALL  := $(PNR_SDC) constraints/common.sdc
PNR_SETTINGS := threads=$(PNR_THREADS) utilization=$(CORE_UTILIZATION) platform=$(PLATFORM_DIR) netlist=$(PNR_NETLIST)

PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) \
  PNR_SDC=$(PNR_SDC) PNR_THREADS=$(PNR_THREADS) CORE_UTILIZATION=$(CORE_UTILIZATION)

# STAGE INPUTS
floorplan_inputs := $(PNR_NETLIST)
pdn_inputs       := $(PNR_DIR)/floorplan.odb
scan_inputs      := $(PNR_DIR)/pdn.odb
place_inputs     := $(PNR_DIR)/scan.odb flow/stitch.tcl

# STAGES
# A stage runs again when the content of its inputs changes, not their dates.
# Its .sums file holds the inputs' hashes and the settings, and is rewritten
# only when these differ from the last run.
define pnr_stage
$(PNR_DIR)/$(1).sums: $($(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum flow/common.tcl flow/$(1).tcl $($(1)_inputs) $(PNR_SDC_ALL) && \
	  echo "$(PNR_SETTINGS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sums
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$(PNR_ENV) $(PNR) -no_splash -exit flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(PNR_DIR)/$(1).time
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

.PHONY: FORCE floorplan pdn scan-insert place
FORCE:
floorplan: $(PNR_DIR)/floorplan.odb
pdn: $(PNR_DIR)/pdn.odb
scan-insert: $(PNR_DIR)/scan.odb
place: $(PNR_DIR)/place.odb

# LAYOUT TARGETS
# Holds the placed design and the flow's settings to the floorplan and scan
# targets of the architecture.
.PHONY: check-layout
check-layout: $(PNR_DIR)/place.odb
	$(PYTHON) scripts/check_layout.py --floorplan $(PNR_DIR)/floorplan.def \
	  --placed $(PNR_DIR)/place.def --platform $(PLATFORM_DIR) \
	  --sdc constraints/common.sdc --flow flow/common.tcl

# PICTURE
# The router draws nothing, so the open tool renders the placed DEF.
.PHONY: layout-picture
layout-picture: $(PNR_DIR)/place.png

$(PNR_DIR)/place.png: $(PNR_DIR)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PNR_DIR)/place.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

# LAYOUT AFTER PLACEMENT
# The tree, routing and finishing stages time two corners in one session
# (flow/corners.tcl) and run on eight threads. Each restarts from the database
# of the stage before it, and runs again when that one's content changes.
# CTS_ARGS holds options of the tree builder that the router's own make
# include sets.
ROUTE_THREADS  := 8
ROUTE_STAGES   := cts grt route eco finish
CTS_ARGS       ?=
ROUTE_SETTINGS := threads=$(ROUTE_THREADS) platform=$(PLATFORM_DIR) cts_args=$(CTS_ARGS)

ROUTE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) PNR_SDC=$(PNR_SDC) \
  PNR_THREADS=$(ROUTE_THREADS) CTS_ARGS="$(CTS_ARGS)"

cts_inputs    := $(PNR_DIR)/place.odb
grt_inputs    := $(PNR_DIR)/cts.odb
route_inputs  := $(PNR_DIR)/grt.odb
eco_inputs    := $(PNR_DIR)/route.odb
finish_inputs := $(PNR_DIR)/eco.odb

# The finishing stage writes the final database, DEF and netlist.
cts_output    := $(PNR_DIR)/cts.odb
grt_output    := $(PNR_DIR)/grt.odb
route_output  := $(PNR_DIR)/route.odb
eco_output    := $(PNR_DIR)/eco.odb
finish_output := $(PNR_DIR)/final.odb

define route_stage
$(PNR_DIR)/$(1).sums: $($(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum flow/corners.tcl flow/$(1).tcl $($(1)_inputs) $(PNR_SDC_ALL) && \
	  echo "$(ROUTE_SETTINGS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$($(1)_output): $(PNR_DIR)/$(1).sums
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$(ROUTE_ENV) $(PNR) -no_splash -exit flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(PNR_DIR)/$(1).time
endef
$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stage,$(stage))))

.PHONY: cts grt route eco finish
cts: $(PNR_DIR)/cts.odb
grt: $(PNR_DIR)/grt.odb
route: $(PNR_DIR)/route.odb
eco: $(PNR_DIR)/eco.odb
finish: $(PNR_DIR)/final.odb
$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb

# GDS
# KLayout merges the final DEF with the kit's cell layouts. The SRAM macros
# have no layout in the kit and stay empty cells, which sign-off takes as
# their LEF pins.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: gds
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $(PNR_DIR)/final.def --top $(TOP) $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeram.*' --out $@.new \
	  > $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; exit 1; }
	mv -f $@.new $@
	tail -1 $(PNR_DIR)/gds.log

# PICTURE OF THE FINAL LAYOUT
.PHONY: final-picture
final-picture: $(PNR_DIR)/final.png

$(PNR_DIR)/final.png: $(PNR_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PNR_DIR)/final.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/final_picture.log; exit 1; }
