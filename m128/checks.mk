# CHECKS ON THE DERIVATIVE'S LAYOUT
# As for the grade, in folders of the derivative's own, with release 1.2's
# functional constraints, since the derivative runs at release 1.2's clocks.
# The checks take the layout and netlist as they stand and never start a
# stage: the outer targets only test that the files are there, and every
# inner make holds them (-o). Every session and inner make gets the
# derivative's macro list.
M128_REPORT_DIR := $(M128_DIR)/reports
M128_SIM_DIR    := $(M128_DIR)/sim
M128_VIEW_DIR   := $(M128_DIR)/views
M128_HELD       := -o $(M128_PNR_DIR)/final.odb -o $(M128_PNR_DIR)/final.gds -o $(M128_PNR_DIR)/final.def \
  -o $(M128_PNR_DIR)/final.v -o $(M128_PNR_DIR)/floorplan.odb -o $(M128_PNR_DIR)/eco.odb -o $(M128_NETLIST)
M128_SDC_FLAGS  := REPORT_SDC_func=constraints/func.sdc VIEW_SDC_func=constraints/func.sdc
M128_MACRO_FLAG := MACROS="$(M128_MACROS)"
M128_LEFS       := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(M128_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The sign-off run that the power, path, class and hold reports read. It is
# the run of m128-signoff unless set to another run's folder.
M128_SIGNOFF_DIR ?= build/signoff/$(TOP)_m128

# $(call m128_present,FILES) fails on the first missing file.
define m128_present
for file in $(1); do test -f $$file || { echo "m128: no $$file"; exit 1; }; done
endef

# $(call m128_fresh,FOLDER) empties FOLDER unless it was made from this layout.
define m128_fresh
sha256sum $(M128_PNR_DIR)/final.odb | cut -d' ' -f1 > $(M128_DIR)/layout.sha; \
cmp -s $(M128_DIR)/layout.sha $(1)/layout.sha || { rm -rf $(1); mkdir -p $(1); cp $(M128_DIR)/layout.sha $(1)/layout.sha; }
endef

.PHONY: m128-check-layout m128-check-spares m128-scan-shift m128-reset-xcheck m128-own-reports m128-views \
  m128-instance-report m128-power-report m128-path-report m128-classes m128-hold-gap m128-picture m128-signoff

# SPARE CELLS
# The grade's groups and kinds, in the number that the derivative's spares
# stage placed.
M128_SPARE_GROUPS  := 27
M128_SPARE_OPTIONS := --spares spare_ --spare-distance $(G58_SPARE_DISTANCE) --spare-spread $(G58_SPARE_SPREAD) \
  --spare-kinds $(G58_SPARE_KINDS) --spare-groups $(M128_SPARE_GROUPS)

# LAYOUT CHECK
# The ten macro places and release 1.2's core_clk place, with the spares.
M128_CHECK_LAYOUT = $(PYTHON) scripts/check_layout.py --floorplan $(M128_PNR_DIR)/floorplan.def \
  --platform $(PLATFORM_DIR) --sdc constraints/common.sdc --flow flow/common.tcl --macro-places m128 \
  $(M128_SPARE_OPTIONS)

# The spares stage's own DEF, before the tree stage moves anything.
m128-check-spares:
	@$(call m128_present,$(M128_PNR_DIR)/floorplan.def $(M128_PNR_DIR)/spares.def)
	@mkdir -p $(M128_REPORT_DIR)
	$(M128_CHECK_LAYOUT) --placed $(M128_PNR_DIR)/spares.def \
	  > $(M128_REPORT_DIR)/check_spares.txt 2>&1 || { cat $(M128_REPORT_DIR)/check_spares.txt; exit 1; }
	@cat $(M128_REPORT_DIR)/check_spares.txt

m128-check-layout:
	@$(call m128_present,$(M128_PNR_DIR)/floorplan.def $(M128_PNR_DIR)/eco.def)
	@mkdir -p $(M128_REPORT_DIR)
	$(M128_CHECK_LAYOUT) --placed $(M128_PNR_DIR)/eco.def \
	  > $(M128_REPORT_DIR)/check_layout.txt 2>&1 || { cat $(M128_REPORT_DIR)/check_layout.txt; exit 1; }
	@cat $(M128_REPORT_DIR)/check_layout.txt

# SIMULATION
# The chains are those that the clock tree stage stitched again.
m128-scan-shift:
	@$(call m128_present,$(M128_PNR_DIR)/final.v $(M128_PNR_DIR)/scan_chains.rpt)
	$(MAKE) scan-shift SCAN_NETLIST=$(M128_PNR_DIR)/final.v SCAN_REPORT=$(M128_PNR_DIR)/scan_chains.rpt \
	  SIM_DIR=$(M128_SIM_DIR) $(M128_MACRO_FLAG) $(M128_HELD)

m128-reset-xcheck:
	@$(call m128_present,$(M128_NETLIST) $(M128_SRC)/applied)
	$(MAKE) reset-xcheck RTL_FILES="$(M128_RTL)" RESET_NETLISTS=$(M128_NETLIST) SIM_DIR=$(M128_SIM_DIR) \
	  $(M128_INNER_FLAGS) $(M128_HELD)

# OWN REPORTS AND VIEWS
m128-own-reports:
	@$(call m128_present,$(M128_PNR_DIR)/final.odb $(M128_PNR_DIR)/final.def $(M128_PNR_DIR)/floorplan.def)
	@$(call m128_fresh,$(M128_REPORT_DIR)/own)
	$(MAKE) -k own-reports PNR_DIR=$(M128_PNR_DIR) REPORT_DIR=$(M128_REPORT_DIR)/own REPORT_NAME=$(TOP)_m128 $(M128_SDC_FLAGS) \
	  $(M128_MACRO_FLAG) M128_INNER=1 $(M128_HELD)

m128-views:
	@$(call m128_present,$(M128_PNR_DIR)/final.odb $(M128_PNR_DIR)/final.def $(M128_PNR_DIR)/final.v \
	  $(M128_PNR_DIR)/final.gds)
	@$(call m128_fresh,$(M128_VIEW_DIR))
	$(MAKE) layout-views PNR_DIR=$(M128_PNR_DIR) VIEW_DIR=$(M128_VIEW_DIR) PNR_SDC=$(M128_SDC) $(M128_SDC_FLAGS) \
	  VIEW_SRAM_COUNT=10 $(M128_MACRO_FLAG) M128_INNER=1 $(M128_HELD)

m128-instance-report:
	@$(call m128_present,$(M128_PNR_DIR)/final.def $(M128_NETLIST))
	mkdir -p $(M128_REPORT_DIR)
	$(PYTHON) scripts/report_instances.py --def $(M128_PNR_DIR)/final.def --synth $(M128_NETLIST) \
	  --title "release 1.5" --spares spare_ --out $(M128_REPORT_DIR)/instances.rpt

# REPORTS ON THE SIGN-OFF RUN
# Power and area by kind from the run's per-instance power file, with the
# derivative's macro allowance.
m128-power-report:
	@$(call m128_present,$(M128_SIGNOFF_DIR)/power/instances.tsv $(M128_PNR_DIR)/final.v $(M128_NETLIST))
	mkdir -p $(M128_REPORT_DIR)
	$(PYTHON) scripts/report_power.py --power $(M128_SIGNOFF_DIR)/power/instances.tsv \
	  --netlist $(M128_PNR_DIR)/final.v --synthesized $(M128_NETLIST) --limits signoff/rob_rx_m128.limits.toml \
	  $(addprefix --lef ,$(M128_LEFS)) --spares spare_ --out $(M128_REPORT_DIR)/power.rpt

m128-path-report:
	mkdir -p $(M128_REPORT_DIR)
	$(PYTHON) scripts/report_paths.py $(M128_SIGNOFF_DIR)/timing --out $(M128_REPORT_DIR)/paths.rst

# SLACK BY CLASS
# As for the grade, in both modes at every corner on the final DEF, with the
# run's extracted parasitics and Liberty copies. Record R10 reads release
# 1.2's layout the same way, with M128_CLASS_DEF, M128_CLASS_MACROS,
# M128_CLASS_DIR and M128_SIGNOFF_DIR set to its files.
M128_CLASS_DEF    ?= $(M128_PNR_DIR)/final.def
M128_CLASS_MACROS ?= $(M128_MACROS)
M128_CLASS_DIR    ?= $(M128_REPORT_DIR)/classes
M128_CLASS_RUNS   := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(M128_CLASS_DIR)/$(mode)_$(corner).tsv))

define m128_class_session
$(M128_CLASS_DIR)/$(1)_$(2).tsv: FORCE
	@$$(call m128_present,$(M128_CLASS_DEF) $(M128_SIGNOFF_DIR)/parasitics/$(2).spef)
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(M128_CLASS_MACROS)" REPORT_THREADS=2 REPORT_DEF=$(M128_CLASS_DEF) \
	  REPORT_CORNER=$(2) REPORT_SDC=constraints/$(1).sdc REPORT_PARASITICS=$(M128_SIGNOFF_DIR)/parasitics/$(2).spef \
	  REPORT_LIBERTY=$(M128_SIGNOFF_DIR)/liberty$(abspath $(PLATFORM_DIR))/lib/NLDM REPORT_OUT=$$@ \
	  $(OPENROAD) -no_splash -no_init -exit flow/reports/slack_classes.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -20 $$(basename $$@).log; exit 1; }
endef
$(foreach mode,func shift,$(foreach corner,SS TT FF,$(eval $(call m128_class_session,$(mode),$(corner)))))

m128-classes: $(M128_CLASS_RUNS)

# HOLD GAP
m128-hold-gap:
	@$(call m128_present,$(M128_PNR_DIR)/eco.odb $(M128_PNR_DIR)/final.def)
	$(MAKE) hold-gap HOLD_GAP_PNR_DIR=$(M128_PNR_DIR) HOLD_GAP_SIGNOFF_DIR=$(M128_SIGNOFF_DIR) \
	  HOLD_GAP_FLOW_SDC=$(M128_SDC) HOLD_GAP_SDC_func=constraints/func.sdc \
	  HOLD_GAP_REPORT=$(M128_REPORT_DIR)/hold_gap.rpt HOLD_GAP_TITLE="Hold slack of release 1.5, flow against sign-off" \
	  $(M128_MACRO_FLAG)

# README PICTURE OF THE DERIVATIVE'S LAYOUT
# As the grade's picture, with the ten macros named and each spare group
# marked.
m128-picture:
	@$(call m128_present,$(M128_PNR_DIR)/final.def)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) $(M128_MACRO_FLAG) PICTURE_DEF=$(M128_PNR_DIR)/final.def \
	  PICTURE_PNG=doc/layout_m128.png PICTURE_RESOLUTION=0.27 PICTURE_SPARES=spare_ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(M128_PNR_DIR)/readme_picture.log 2>&1 \
	  || { tail -20 $(M128_PNR_DIR)/readme_picture.log; exit 1; }

# SIGN-OFF OF THE DERIVATIVE
# The derivative alone, with the own checks on its layout. Every check runs,
# and the target fails if any did. M128_SIGNOFF_FLAGS=--record writes its rows
# of runs/signoff.csv.
M128_SIGNOFF_FLAGS ?=

m128-signoff: m128-gds
	status=0; \
	$(MAKE) m128-check-layout || status=1; \
	$(MAKE) m128-check-spares || status=1; \
	$(MAKE) m128-views || status=1; \
	$(MAKE) m128-scan-shift || status=1; \
	$(MAKE) m128-reset-xcheck || status=1; \
	$(MAKE) m128-own-reports || status=1; \
	$(MAKE) m128-instance-report || status=1; \
	$(SIGNOFF) run $(M128_CONFIG) -j $(SIGNOFF_JOBS) $(M128_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) m128-power-report || status=1; \
	$(MAKE) m128-path-report || status=1; \
	$(MAKE) m128-classes || status=1; \
	$(MAKE) m128-hold-gap || status=1; \
	exit $$status
