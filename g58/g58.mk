# 58 GB/S SPEED GRADE (RELEASE 1.3)
# Release 1.2's sources with the grade's patches on top, synthesized again at
# the grade's clocks and laid out anew on release 1.0's floorplan and
# placement scripts, with spare cells after placement. Included by the top
# Makefile after release 1.2's rules.

G58_DIR      := build/g58
G58_SRC      := $(G58_DIR)/src
G58_SYN_DIR  := $(G58_DIR)/syn
G58_PNR_DIR  := $(G58_DIR)/pnr
G58_PATCHES  := eco/rtl.patch lp/rtl.patch $(wildcard g58/rtl.patch)
G58_TB_PATCHES := eco/tb.patch $(wildcard g58/tb.patch)
G58_CONFIG   := signoff/rob_rx_58g.toml
G58_SDC      := constraints/flow_58g.sdc
G58_RTL      := $(addprefix $(G58_SRC)/,$(RTL_FILES))
G58_NETLIST  := $(G58_SYN_DIR)/$(TOP).v

# PATCHED SOURCES
$(G58_SRC)/sums: FORCE
	@mkdir -p $(@D)
	@sha256sum $(G58_PATCHES) $(G58_TB_PATCHES) $(RTL_FILES) tb/rob_rx_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(G58_SRC)/applied: $(G58_SRC)/sums
	rm -rf $(G58_SRC)/rtl $(G58_SRC)/tb
	mkdir -p $(G58_SRC)
	cp -r rtl tb $(G58_SRC)/
	for patch in $(G58_PATCHES) $(G58_TB_PATCHES); do patch -d $(G58_SRC) -p1 --quiet < $$patch || exit 1; done
	touch $@

.PHONY: g58-sources g58-synth
g58-sources: $(G58_SRC)/applied

# SYNTHESIS
# The same script on the patched copy, against the grade's flow constraints.
G58_INNER_FLAGS := ECO_INNER=1 LP_INNER=1 G58_INNER=1 SYN_SDC=$(G58_SDC)

g58-synth: $(G58_SRC)/applied
	$(MAKE) synth SYN_DIR=$(G58_SYN_DIR) RTL_FILES="$(G58_RTL)" $(G58_INNER_FLAGS)

ifeq ($(G58_INNER),)
$(G58_NETLIST): g58-synth
endif

# FLOORPLAN TO PLACEMENT
# Release 1.0's stages, which fix the outline, pins and macros, on the grade's
# netlist and flow constraints.
G58_INNER_MAKE = $(MAKE) PNR_DIR=$(G58_PNR_DIR) PNR_NETLIST=$(G58_NETLIST) PNR_SDC=$(G58_SDC) $(G58_INNER_FLAGS)

.PHONY: g58-place
g58-place: $(G58_NETLIST)
	$(G58_INNER_MAKE) place

ifeq ($(G58_INNER),)
$(G58_PNR_DIR)/place.odb: g58-place

# LAYOUT AFTER PLACEMENT
# Spare cells are placed into the legal placement, then the grade's own tree,
# global route, detailed route, hold and finishing stages follow.
G58_STAGES := spares cts grt route eco finish

g58_spares_script := flow/spares.tcl
g58_cts_script    := flow/grade_cts.tcl
g58_grt_script    := flow/grade_grt.tcl
g58_route_script  := flow/route.tcl
g58_eco_script    := flow/grade_hold.tcl
g58_finish_script := flow/finish.tcl

g58_spares_inputs := $(G58_PNR_DIR)/place.odb
g58_cts_inputs    := $(G58_PNR_DIR)/spares.odb flow/restitch.tcl flow/stitch.tcl
g58_grt_inputs    := $(G58_PNR_DIR)/cts.odb
g58_route_inputs  := $(G58_PNR_DIR)/grt.odb
g58_eco_inputs    := $(G58_PNR_DIR)/route.odb
g58_finish_inputs := $(G58_PNR_DIR)/eco.odb

g58_spares_output := $(G58_PNR_DIR)/spares.odb
g58_cts_output    := $(G58_PNR_DIR)/cts.odb
g58_grt_output    := $(G58_PNR_DIR)/grt.odb
g58_route_output  := $(G58_PNR_DIR)/route.odb
g58_eco_output    := $(G58_PNR_DIR)/eco.odb
g58_finish_output := $(G58_PNR_DIR)/final.odb

G58_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(G58_PNR_DIR) PNR_SDC=$(G58_SDC) \
  PNR_THREADS=$(ROUTE_THREADS) CTS_ARGS="$(CTS_ARGS)"

define g58_stage
$(G58_PNR_DIR)/$(1).sums: $(g58_$(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum flow/corners.tcl $(g58_$(1)_script) $(g58_$(1)_inputs) $(G58_SDC) constraints/common.sdc && \
	  echo "$(ROUTE_SETTINGS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(g58_$(1)_output): $(G58_PNR_DIR)/$(1).sums
	@echo "layout, release 1.3: $(1)"
	@start=$$$$(date +%s); \
	$(G58_ENV) $(PNR) -no_splash -exit $(g58_$(1)_script) > $(G58_PNR_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(G58_PNR_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(G58_PNR_DIR)/$(1).time
endef
$(foreach stage,$(G58_STAGES),$(eval $(call g58_stage,$(stage))))

.PHONY: g58-spares g58-cts g58-grt g58-route g58-eco g58-layout g58-gds
g58-spares: $(G58_PNR_DIR)/spares.odb
g58-cts: $(G58_PNR_DIR)/cts.odb
g58-grt: $(G58_PNR_DIR)/grt.odb
g58-route: $(G58_PNR_DIR)/route.odb
g58-eco: $(G58_PNR_DIR)/eco.odb
g58-layout: $(G58_PNR_DIR)/final.odb
$(G58_PNR_DIR)/final.def $(G58_PNR_DIR)/final.v: $(G58_PNR_DIR)/final.odb

# GDS
g58-gds: $(G58_PNR_DIR)/final.gds

$(G58_PNR_DIR)/final.gds: $(G58_PNR_DIR)/final.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $(G58_PNR_DIR)/final.def --top $(TOP) $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeram.*' --out $@.new \
	  > $(G58_PNR_DIR)/gds.log 2>&1 || { tail -20 $(G58_PNR_DIR)/gds.log; exit 1; }
	mv -f $@.new $@
	tail -1 $(G58_PNR_DIR)/gds.log
endif

# FUNCTION CHECKS
.PHONY: g58-function g58-early
g58-function: $(G58_SRC)/applied
	$(SIGNOFF) run $(G58_CONFIG) $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/g58_function

g58-early: $(G58_PNR_DIR)/place.odb
	$(SIGNOFF) run $(G58_CONFIG) --early $(G58_PNR_DIR)/place.def --out $(CI_DIR)/g58_early

# CHECKS ON THE GRADE'S LAYOUT
# As for release 1.2, in folders of the grade's own, with the grade's
# functional constraints.
G58_REPORT_DIR := $(G58_DIR)/reports
G58_SIM_DIR    := $(G58_DIR)/sim
G58_VIEW_DIR   := $(G58_DIR)/views
G58_HELD       := -o $(G58_PNR_DIR)/final.odb -o $(G58_PNR_DIR)/final.gds -o $(G58_PNR_DIR)/final.def \
  -o $(G58_PNR_DIR)/final.v -o $(G58_PNR_DIR)/floorplan.odb -o $(G58_PNR_DIR)/eco.odb
G58_SDC_FLAGS  := REPORT_SDC_func=constraints/func_58g.sdc VIEW_SDC_func=constraints/func_58g.sdc

# $(call g58_fresh,FOLDER) empties FOLDER unless it was made from this layout.
define g58_fresh
sha256sum $(G58_PNR_DIR)/final.odb | cut -d' ' -f1 > $(G58_DIR)/layout.sha; \
cmp -s $(G58_DIR)/layout.sha $(1)/layout.sha || { rm -rf $(1); mkdir -p $(1); cp $(G58_DIR)/layout.sha $(1)/layout.sha; }
endef

.PHONY: g58-check-layout g58-check-spares g58-scan-shift g58-reset-xcheck g58-own-reports g58-views g58-instance-report \
  g58-power-report g58-picture g58-path-report g58-classes g58-baseline g58-signoff

g58-scan-shift: $(G58_PNR_DIR)/final.odb
	$(MAKE) scan-shift SCAN_NETLIST=$(G58_PNR_DIR)/final.v SCAN_REPORT=$(G58_PNR_DIR)/scan_chains.rpt \
	  SIM_DIR=$(G58_SIM_DIR) $(G58_HELD)

g58-reset-xcheck: $(G58_NETLIST)
	$(MAKE) reset-xcheck RTL_FILES="$(G58_RTL)" RESET_NETLISTS=$(G58_NETLIST) SIM_DIR=$(G58_SIM_DIR) \
	  $(G58_INNER_FLAGS) -o $(G58_NETLIST)

g58-own-reports: $(G58_PNR_DIR)/final.odb
	@$(call g58_fresh,$(G58_REPORT_DIR))
	$(MAKE) -k own-reports PNR_DIR=$(G58_PNR_DIR) REPORT_DIR=$(G58_REPORT_DIR) REPORT_NAME=$(TOP)_58g $(G58_SDC_FLAGS) $(G58_HELD)

g58-views: $(G58_PNR_DIR)/final.gds
	@$(call g58_fresh,$(G58_VIEW_DIR))
	$(MAKE) layout-views PNR_DIR=$(G58_PNR_DIR) VIEW_DIR=$(G58_VIEW_DIR) PNR_SDC=$(G58_SDC) $(G58_SDC_FLAGS) $(G58_HELD)

views: g58-views

# Power and area by kind from the last sign-off run's per-instance power file.
G58_POWER_FILE := build/signoff/$(TOP)_58g/power/instances.tsv

g58-path-report:
	mkdir -p $(G58_REPORT_DIR)
	$(PYTHON) scripts/report_paths.py build/signoff/$(TOP)_58g/timing --out $(G58_REPORT_DIR)/paths.rst

# SPARE CELLS
# Every group holds the cells of flow/spares.tcl, typed in again here so that
# the layout check holds the stage to them. The checks and reports count the
# spares apart from the design.
G58_SPARE_GROUPS   := 23
G58_SPARE_DISTANCE := 30
G58_SPARE_SPREAD   := 5
G58_SPARE_KINDS    := TIELOx1_ASAP7_75t_R:1,INVx1_ASAP7_75t_R:2,BUFx2_ASAP7_75t_R:1,NAND2x1_ASAP7_75t_R:1,$\
  NOR2x1_ASAP7_75t_R:1,AND2x2_ASAP7_75t_R:1,AND3x1_ASAP7_75t_R:1,OR2x2_ASAP7_75t_R:1,AOI21x1_ASAP7_75t_R:1,$\
  OAI21x1_ASAP7_75t_R:1,AOI22x1_ASAP7_75t_R:1,OAI22x1_ASAP7_75t_R:1,AO22x1_ASAP7_75t_R:1,AO32x1_ASAP7_75t_R:1,$\
  XOR2x2_ASAP7_75t_R:1,XNOR2x2_ASAP7_75t_R:1,DFFHQNx1_ASAP7_75t_L:2
G58_SPARE_OPTIONS  := --spares spare_ --spare-distance $(G58_SPARE_DISTANCE) --spare-spread $(G58_SPARE_SPREAD) \
  --spare-kinds $(G58_SPARE_KINDS) \
  --spare-groups $(G58_SPARE_GROUPS)
G58_CHECK_LAYOUT    = $(PYTHON) scripts/check_layout.py --floorplan $(G58_PNR_DIR)/floorplan.def \
  --platform $(PLATFORM_DIR) --sdc constraints/common.sdc --flow flow/common.tcl $(G58_SPARE_OPTIONS)

.PHONY: g58-check-spares
# The spares stage's own DEF, before the tree stage moves anything.
g58-check-spares: $(G58_PNR_DIR)/spares.odb
	$(G58_CHECK_LAYOUT) --placed $(G58_PNR_DIR)/spares.def

g58-check-layout: $(G58_PNR_DIR)/final.odb
	$(G58_CHECK_LAYOUT) --placed $(G58_PNR_DIR)/eco.def

g58-instance-report: $(G58_PNR_DIR)/final.odb
	mkdir -p $(G58_REPORT_DIR)
	$(PYTHON) scripts/report_instances.py --def $(G58_PNR_DIR)/final.def --synth $(G58_NETLIST) \
	  --title "release 1.3" --spares spare_ --out $(G58_REPORT_DIR)/instances.rpt

g58-power-report:
	mkdir -p $(G58_REPORT_DIR)
	$(PYTHON) scripts/report_power.py --power $(G58_POWER_FILE) --netlist $(G58_PNR_DIR)/final.v \
	  --synthesized $(G58_NETLIST) --limits signoff/rob_rx_58g.limits.toml $(addprefix --lef ,$(LP_LEFS)) \
	  --spares spare_ --out $(G58_REPORT_DIR)/power.rpt

# SLACK BY CLASS
# Worst slack and failing endpoints by clock and port group, in both modes at
# every corner, on the final DEF with sign-off's extracted parasitics and
# Liberty copies of the run in G58_TIMING_RUN. The sessions run in OpenROAD's
# timer, which sign-off uses. The router's timer takes a port budget's
# reference register at its late clock arrival for hold, and read release
# 1.2's output ports 19 ps below sign-off.
G58_TIMING_RUN ?= build/signoff/$(TOP)_58g
G58_CLASS_DEF  ?= $(G58_PNR_DIR)/final.def
G58_CLASS_DIR  ?= $(G58_REPORT_DIR)/classes
G58_CLASS_RUNS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(G58_CLASS_DIR)/$(mode)_$(corner).tsv))
g58_class_sdc   = $(if $(filter func,$(1)),constraints/func_58g.sdc,constraints/shift.sdc)

define g58_class_session
$(G58_CLASS_DIR)/$(1)_$(2).tsv: FORCE
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT_THREADS=2 REPORT_DEF=$(G58_CLASS_DEF) REPORT_CORNER=$(2) \
	  REPORT_SDC=$(call g58_class_sdc,$(1)) REPORT_PARASITICS=$(G58_TIMING_RUN)/parasitics/$(2).spef \
	  REPORT_LIBERTY=$(G58_TIMING_RUN)/liberty$(abspath $(PLATFORM_DIR))/lib/NLDM REPORT_OUT=$$@ \
	  $(OPENROAD) -no_splash -no_init -exit flow/reports/slack_classes.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -20 $$(basename $$@).log; exit 1; }
endef
$(foreach mode,func shift,$(foreach corner,SS TT FF,$(eval $(call g58_class_session,$(mode),$(corner)))))

g58-classes: $(G58_CLASS_RUNS)

# RECORD R08 BASELINE
# Release 1.2's routed layout timed by sign-off at the grade's clocks, and its
# slack by class.
G58_BASE_DIR := $(G58_DIR)/baseline

# The run fails by design, since release 1.2 misses the grade's clocks, so
# its verdict is not the target's: the target fails unless the slack check ran
# and every corner's parasitics were written.
g58-baseline:
	mkdir -p $(G58_BASE_DIR)
	-$(SIGNOFF) run $(G58_CONFIG) -D syn=$(LP_SYN_DIR) -D pnr=$(LP_PNR_DIR) --only timing \
	  --out $(G58_BASE_DIR)/timing -j 4 > $(G58_BASE_DIR)/timing.log 2>&1
	grep -E "^(PASS|FAIL) +slack " $(G58_BASE_DIR)/timing.log
	test -f $(G58_BASE_DIR)/timing/parasitics/SS.spef -a -f $(G58_BASE_DIR)/timing/parasitics/TT.spef \
	  -a -f $(G58_BASE_DIR)/timing/parasitics/FF.spef
	$(MAKE) g58-classes G58_TIMING_RUN=$(G58_BASE_DIR)/timing G58_CLASS_DEF=$(LP_PNR_DIR)/final.def \
	  G58_CLASS_DIR=$(G58_BASE_DIR)/classes
	$(PYTHON) scripts/report_paths.py $(G58_BASE_DIR)/timing/timing --out $(G58_BASE_DIR)/paths.rst

# RECORD R08: THE FLOW'S MODE FOR SCAN_EN
# Release 1.2's flow mode at the grade's clocks is the grade's flow mode
# without its scan_en block. The flow's own timing of release 1.2's routed
# layout is read in both, and a placement and tree stage of the grade are run
# in the older one, in a folder of their own.
G58_TRIAL_DIR    := $(G58_DIR)/trial_scan_en
G58_TRIAL_COMMON := $(G58_TRIAL_DIR)/common_scan_en_functional.sdc
G58_TRIAL_SDC    := $(G58_TRIAL_DIR)/flow_scan_en_functional.sdc

$(G58_TRIAL_SDC): constraints/common.sdc
	@mkdir -p $(@D)
	sed '/sdc_mode eq "flow" && $$sdc_grade eq "58g"/,/^  }$$/d' $< > $(G58_TRIAL_COMMON)
	grep -q 'set_max_delay 5000' constraints/common.sdc
	! grep -q 'set_max_delay 5000' $(G58_TRIAL_COMMON)
	printf 'set sdc_mode flow\nset sdc_grade 58g\nsource %s\n' $(G58_TRIAL_COMMON) > $@

# $(call g58_flow_view,NAME,SDC,CORNER) reads release 1.2's routed layout with
# the router's own extraction.
define g58_flow_view
$(G58_TRIAL_DIR)/base_$(1)_$(3).tsv: $(2) FORCE
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT_THREADS=2 REPORT_DEF=$(LP_PNR_DIR)/final.def REPORT_CORNER=$(3) \
	  REPORT_SDC=$(2) REPORT_PARASITICS=extract REPORT_OUT=$$@ \
	  $(PNR) -no_splash -exit flow/reports/slack_classes.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -20 $$(basename $$@).log; exit 1; }
endef
$(foreach corner,SS FF,$(eval $(call g58_flow_view,grade_mode,$(G58_SDC),$(corner))))
$(foreach corner,SS FF,$(eval $(call g58_flow_view,release_1_2_mode,$(G58_TRIAL_SDC),$(corner))))

.PHONY: g58-scan-en-trial
g58-scan-en-trial: $(G58_TRIAL_SDC) $(foreach name,grade_mode release_1_2_mode,$(foreach corner,SS FF,\
  $(G58_TRIAL_DIR)/base_$(name)_$(corner).tsv)) $(G58_NETLIST)
	$(MAKE) place PNR_DIR=$(G58_TRIAL_DIR)/pnr PNR_NETLIST=$(G58_NETLIST) PNR_SDC=$(G58_TRIAL_SDC) $(G58_INNER_FLAGS)
	cp $(G58_TRIAL_DIR)/pnr/place.odb $(G58_TRIAL_DIR)/pnr/spares.odb
	PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(G58_TRIAL_DIR)/pnr PNR_SDC=$(G58_TRIAL_SDC) PNR_THREADS=$(ROUTE_THREADS) \
	  CTS_ARGS="$(CTS_ARGS)" $(PNR) -no_splash -exit flow/grade_cts.tcl > $(G58_TRIAL_DIR)/pnr/cts.log 2>&1 \
	  || { tail -20 $(G58_TRIAL_DIR)/pnr/cts.log; exit 1; }

# README PICTURE OF THE GRADE'S LAYOUT
# As release 1.2's picture, with each spare group marked.
g58-picture: $(G58_PNR_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(G58_PNR_DIR)/final.def \
	  PICTURE_PNG=doc/layout_58g.png PICTURE_RESOLUTION=0.27 PICTURE_SPARES=spare_ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(G58_PNR_DIR)/readme_picture.log 2>&1 \
	  || { tail -20 $(G58_PNR_DIR)/readme_picture.log; exit 1; }

# SIGN-OFF OF THE GRADE
# The grade alone, with the own checks on its layout. G58_SIGNOFF_FLAGS=--record
# writes its rows of runs/signoff.csv.
G58_SIGNOFF_FLAGS ?=

g58-signoff: g58-gds
	status=0; \
	$(MAKE) g58-check-layout || status=1; \
	$(MAKE) g58-views || status=1; \
	$(MAKE) g58-scan-shift || status=1; \
	$(MAKE) g58-reset-xcheck || status=1; \
	$(MAKE) g58-own-reports || status=1; \
	$(MAKE) g58-instance-report || status=1; \
	$(SIGNOFF) run $(G58_CONFIG) -j $(SIGNOFF_JOBS) $(G58_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) g58-power-report || status=1; \
	$(MAKE) g58-path-report || status=1; \
	$(MAKE) g58-classes || status=1; \
	$(MAKE) g58-hold-gap || status=1; \
	exit $$status
