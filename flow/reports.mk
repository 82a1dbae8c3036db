# OWN REPORTS
# Included by the top Makefile after flow/flow.mk. A stage before routing is
# read with parasitics estimated from placement, and the reports say so:
#   make own-reports REPORT_STAGE=place REPORT_PARASITICS=estimate
# REPORT_PARASITICS may also name a SPEF file for every corner, or one for each
# corner with % in place of the flow's corner name: build/views/rob_rx_%.spef

REPORT_DIR        := build/reports
REPORT_STAGE      ?= final
REPORT_PARASITICS ?= extract
REPORT_THREADS    ?= 1
REPORT_CORNERS    := SS TT FF
REPORT_MODES      := func shift
REPORT_SDC_func   ?= constraints/func.sdc
REPORT_SDC_shift  ?= constraints/shift.sdc
# The sign-off configuration whose layout is read. A miss of a target that the
# own reports judge may stand open in signoff/pending under the row
# NAME.clock_skew, with its figure and reason.
REPORT_NAME       ?= $(TOP)
PENDING           := signoff/pending

# The stage's checkpoint is the prerequisite and its DEF is what is read.
REPORT_LAYOUT    ?= $(PNR_DIR)/$(REPORT_STAGE).odb
REPORT_DEF       ?= $(PNR_DIR)/$(REPORT_STAGE).def
FLOORPLAN_LAYOUT ?= $(PNR_DIR)/floorplan.odb
FLOORPLAN_DEF    ?= $(PNR_DIR)/floorplan.def

REPORT_DATA := $(REPORT_DIR)/$(REPORT_STAGE)
REPORT_ENV   = PLATFORM_DIR=$(PLATFORM_DIR) REPORT_THREADS=$(REPORT_THREADS)

ifeq ($(REPORT_PARASITICS),extract)
REPORT_SPEF := $(REPORT_DATA)/$(TOP).spef
else ifeq ($(REPORT_PARASITICS),estimate)
REPORT_SPEF :=
else
REPORT_SPEF := $(REPORT_PARASITICS)
endif

REPORT_VIEW_SS := slow
REPORT_VIEW_TT := typical
REPORT_VIEW_FF := fast
report_spef = $(subst %,$(REPORT_VIEW_$(1)),$(REPORT_SPEF))

REPORT_RUNS := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORT_DATA)/$(mode)_$(corner).txt))
GRAY_RUNS   := $(foreach corner,$(REPORT_CORNERS),$(REPORT_DATA)/func_$(corner).txt)

.PHONY: own-reports report-gray-buses report-clock-trees report-clock-slew report-slvt-share report-utilization \
  report-scan-enable
own-reports: report-gray-buses report-clock-trees report-clock-slew report-slvt-share report-utilization \
  report-scan-enable

# SETTINGS
# Rewritten only when the parasitics setting changes, so that the sessions of
# a stage run again when it does.
$(REPORT_DATA)/settings: FORCE
	@mkdir -p $(@D)
	@echo "def=$(REPORT_DEF) parasitics=$(REPORT_PARASITICS)" | cmp -s - $@ \
	  || echo "def=$(REPORT_DEF) parasitics=$(REPORT_PARASITICS)" > $@

.PHONY: FORCE
FORCE:

# PARASITICS
$(REPORT_DATA)/$(TOP).spef: $(REPORT_LAYOUT) flow/reports/extract.tcl
	@mkdir -p $(@D)
	$(REPORT_ENV) REPORT_DEF=$(REPORT_DEF) REPORT_OUT=$@ \
	  $(PNR) -no_splash -exit flow/reports/extract.tcl > $(REPORT_DATA)/extract.log 2>&1 \
	  || { tail -20 $(REPORT_DATA)/extract.log; exit 1; }

# TIMING SESSIONS
# One session for each mode and corner. make -j runs them side by side.
define report_session
$(REPORT_DATA)/$(1)_$(2).txt: $(REPORT_LAYOUT) $(call report_spef,$(2)) $(REPORT_DATA)/settings \
  $(REPORT_SDC_$(1)) constraints/common.sdc flow/reports/timing.tcl
	@mkdir -p $$(@D)
	$(REPORT_ENV) REPORT_DEF=$(REPORT_DEF) REPORT_CORNER=$(2) REPORT_MODE=$(1) \
	  REPORT_SDC=$(REPORT_SDC_$(1)) REPORT_PARASITICS=$(or $(call report_spef,$(2)),estimate) REPORT_OUT=$$@ \
	  $(PNR) -no_splash -exit flow/reports/timing.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -20 $$(basename $$@).log; exit 1; }
endef
$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call report_session,$(mode),$(corner)))))

# AREA
$(REPORT_DATA)/area.txt: $(REPORT_LAYOUT) $(REPORT_DATA)/settings flow/reports/area.tcl
	@mkdir -p $(@D)
	$(REPORT_ENV) REPORT_DEF=$(REPORT_DEF) REPORT_OUT=$@ \
	  $(PNR) -no_splash -exit flow/reports/area.tcl > $(REPORT_DATA)/area.log 2>&1 \
	  || { tail -20 $(REPORT_DATA)/area.log; exit 1; }

$(REPORT_DIR)/floorplan_area.txt: $(FLOORPLAN_LAYOUT) flow/reports/area.tcl
	@mkdir -p $(@D)
	$(REPORT_ENV) REPORT_DEF=$(FLOORPLAN_DEF) REPORT_OUT=$@ \
	  $(PNR) -no_splash -exit flow/reports/area.tcl > $(REPORT_DIR)/floorplan_area.log 2>&1 \
	  || { tail -20 $(REPORT_DIR)/floorplan_area.log; exit 1; }

# REPORTS
report-gray-buses: $(GRAY_RUNS)
	$(PYTHON) scripts/report_gray_buses.py --sdc constraints/common.sdc --out $(REPORT_DIR)/gray_buses.rpt $^

report-clock-trees: $(REPORT_RUNS) $(PENDING)
	$(PYTHON) scripts/report_clock_trees.py --out $(REPORT_DIR)/clock_trees.rpt \
	  --pending $(PENDING) --key $(REPORT_NAME).clock_skew $(REPORT_RUNS)

report-scan-enable: $(REPORT_RUNS)
	$(PYTHON) scripts/report_scan_enable.py --out $(REPORT_DIR)/scan_enable.rpt $^

report-clock-slew: $(REPORT_RUNS)
	$(PYTHON) scripts/report_clock_slew.py --out $(REPORT_DIR)/clock_slew.rpt $^

report-slvt-share: $(REPORT_DATA)/area.txt
	$(PYTHON) scripts/report_slvt_share.py --out $(REPORT_DIR)/slvt_share.rpt $<

report-utilization: $(REPORT_DIR)/floorplan_area.txt $(REPORT_DATA)/area.txt
	$(PYTHON) scripts/report_utilization.py --out $(REPORT_DIR)/utilization.rpt \
	  --floorplan $(REPORT_DIR)/floorplan_area.txt --final $(REPORT_DATA)/area.txt
