# HAND-OFF VIEWS
# Layout, abstract, netlist, SPEF for each corner, constraints and Liberty for
# each mode and corner, and the Gray bus report. Each timing view comes from a
# session of its own corner. Every view is then read back once by the open
# tools, and the target fails on a read that fails.
VIEW_DIR        := build/views
VIEW_THREADS    := 4
VIEW_CORNERS    := slow typical fast
VIEW_MODES      := func shift
VIEW_TOLERANCE  := 3
VIEW_SIGNOFF_SDC := /opt/signoff/sdc.tcl
TCLSH           ?= tclsh
STA             ?= sta

# The source constraints of each mode. A speed grade names its own.
VIEW_SDC_func  ?= constraints/func.sdc
VIEW_SDC_shift ?= constraints/shift.sdc

VIEW_ENV  = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) PNR_SDC=$(PNR_SDC) PNR_THREADS=$(VIEW_THREADS) \
  VIEW_DIR=$(VIEW_DIR)
READ_BACK = $(VIEW_DIR)/read_back
VIEW_GRAY = $(VIEW_DIR)/gray_buses

VIEW_FILES = $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).sdc \
    $(VIEW_DIR)/$(TOP)_$(mode)_$(corner)_model.sdc $(VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_CHECKS = $(VIEW_DIR)/$(TOP)_gray_buses.rpt $(READ_BACK)/layout.rpt $(READ_BACK)/abstract.rpt \
  $(READ_BACK)/timing.rpt

.PHONY: layout-views
layout-views: $(VIEW_FILES) $(VIEW_CHECKS)

# LAYOUT AND NETLIST
$(VIEW_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(TOP).v: $(PNR_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT
$(VIEW_DIR)/$(TOP).lef: $(PNR_DIR)/final.odb flow/views.tcl flow/corners.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW_STEP=lef PNR_CORNERS=slow $(PNR) -no_splash -exit flow/views.tcl \
	  > $(VIEW_DIR)/lef.log 2>&1 || { tail -20 $(VIEW_DIR)/lef.log; exit 1; }

# PARASITICS AND CLOCK ARRIVALS
$(VIEW_DIR)/$(TOP)_%.spef $(VIEW_DIR)/arrivals_%.txt: $(PNR_DIR)/final.odb flow/views.tcl flow/corners.tcl \
  $(VIEW_SDC_func) constraints/common.sdc
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW_STEP=parasitics PNR_CORNERS=$* VIEW_SDC=$(VIEW_SDC_func) $(PNR) -no_splash -exit \
	  flow/views.tcl > $(VIEW_DIR)/parasitics_$*.log 2>&1 || { tail -20 $(VIEW_DIR)/parasitics_$*.log; exit 1; }

# CONSTRAINTS
# One flat copy for each mode and corner, which stands alone. Port budgets are
# written as numbers against the arrivals of that corner alone, so the copy is
# exact for setup and hold there, and every comment of the source stays with
# its command.
define view_constraints
$(VIEW_DIR)/$(TOP)_$(1)_$(2).sdc $(VIEW_DIR)/$(TOP)_$(1)_$(2)_model.sdc &: $(VIEW_DIR)/arrivals_$(2).txt \
  flow/flatten_sdc.tcl $(VIEW_SDC_$(1)) constraints/common.sdc
	VIEW_SDC=$(VIEW_SDC_$(1)) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LAYOUT=$(PNR_DIR)/final.def \
	  VIEW_ARRIVALS=$(VIEW_DIR)/arrivals_$(2).txt VIEW_SIGNOFF_SDC=$(VIEW_SIGNOFF_SDC) \
	  VIEW_OUT=$(VIEW_DIR)/$(TOP)_$(1)_$(2).sdc VIEW_MODEL_OUT=$(VIEW_DIR)/$(TOP)_$(1)_$(2)_model.sdc \
	  $(TCLSH) flow/flatten_sdc.tcl > $(VIEW_DIR)/sdc_$(1)_$(2).log 2>&1 || { tail -20 $(VIEW_DIR)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_constraints,$(mode),$(corner)))))

# TIMING MODELS
# One session for each mode and corner, from the model copy of its constraints.
define view_model
$(VIEW_DIR)/$(TOP)_$(1)_$(2).lib: $(VIEW_DIR)/$(TOP)_$(2).spef $(VIEW_DIR)/$(TOP)_$(1)_$(2)_model.sdc \
  $(PNR_DIR)/final.odb flow/views.tcl flow/corners.tcl
	$(VIEW_ENV) VIEW_STEP=model VIEW_MODE=$(1) PNR_CORNERS=$(2) $(PNR) -no_splash -exit flow/views.tcl \
	  > $(VIEW_DIR)/model_$(1)_$(2).log 2>&1 || { tail -20 $(VIEW_DIR)/model_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# GRAY BUSES
# The report's own timing sessions read the delivered SPEF of their corner.
define view_gray_session
$(VIEW_GRAY)/func_$(1).txt: $(PNR_DIR)/final.odb $(VIEW_DIR)/$(TOP)_$(2).spef $(VIEW_SDC_func) \
  constraints/common.sdc flow/reports/timing.tcl
	@mkdir -p $$(@D)
	rm -f $$@
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT_THREADS=$(VIEW_THREADS) REPORT_DEF=$(PNR_DIR)/final.def \
	  REPORT_CORNER=$(1) REPORT_MODE=func REPORT_SDC=$(VIEW_SDC_func) \
	  REPORT_PARASITICS=$(VIEW_DIR)/$(TOP)_$(2).spef REPORT_OUT=$$@ \
	  $(PNR) -no_splash -exit flow/reports/timing.tcl > $(VIEW_GRAY)/func_$(1).log 2>&1 \
	  || { tail -20 $(VIEW_GRAY)/func_$(1).log; exit 1; }
endef
$(eval $(call view_gray_session,SS,slow))
$(eval $(call view_gray_session,FF,fast))

$(VIEW_DIR)/$(TOP)_gray_buses.rpt: $(VIEW_GRAY)/func_SS.txt $(VIEW_GRAY)/func_FF.txt constraints/common.sdc \
  scripts/report_gray_buses.py scripts/report_records.py
	$(PYTHON) scripts/report_gray_buses.py --sdc constraints/common.sdc --out $@.new \
	  $(VIEW_GRAY)/func_SS.txt $(VIEW_GRAY)/func_FF.txt || { echo "gray buses: see $@.new"; exit 1; }
	mv -f $@.new $@

# LAYOUT READ BACK
# The SRAMs are the only cells without shapes.
VIEW_SRAM_COUNT ?= 6

$(READ_BACK)/layout.rpt: $(VIEW_DIR)/$(TOP).gds $(PNR_DIR)/final.def scripts/check_views.py scripts/report_records.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/check_views.py layout --gds $(VIEW_DIR)/$(TOP).gds --def $(PNR_DIR)/final.def \
	  --top $(TOP) --srams $(MACROS) --sram-count $(VIEW_SRAM_COUNT) --out $@.new \
	  || { echo "layout read-back: see $@.new"; exit 1; }
	mv -f $@.new $@

# ABSTRACT AND MODELS READ BACK
# A small top instantiates the block, with the abstract and the three models
# of one mode in each session.
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_ABSTRACT_SESSIONS = $(foreach mode,$(VIEW_MODES),$(READ_BACK)/abstract_$(mode).txt)

$(READ_BACK)/top.v: $(VIEW_DIR)/$(TOP).v scripts/check_views.py scripts/report_records.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_views.py top --netlist $(VIEW_DIR)/$(TOP).v --top $(TOP) --out $@

define view_abstract_session
$(READ_BACK)/abstract_$(1).txt: $(VIEW_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(1)_$(corner).lib) \
  $(READ_BACK)/top.v flow/read_back_abstract.tcl
	rm -f $$@
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_TOP=$(READ_BACK)/top.v VIEW_MODE=$(1) VIEW_OUT=$$@ \
	  $(OPENROAD) -no_init -exit flow/read_back_abstract.tcl > $(READ_BACK)/abstract_$(1).log 2>&1 \
	  || { tail -20 $(READ_BACK)/abstract_$(1).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_abstract_session,$(mode))))

$(READ_BACK)/abstract.rpt: $(VIEW_ABSTRACT_SESSIONS) $(VIEW_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_DIR)/$(TOP).v \
  $(PNR_DIR)/final.def scripts/check_views.py scripts/report_records.py
	$(PYTHON) scripts/check_views.py abstract --records $(VIEW_ABSTRACT_SESSIONS) \
	  --logs $(VIEW_ABSTRACT_SESSIONS:.txt=.log) --netlist $(VIEW_DIR)/$(TOP).v \
	  --def $(PNR_DIR)/final.def --lef $(VIEW_DIR)/$(TOP).lef --libs $(VIEW_LIBS) --top $(TOP) \
	  --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --out $@.new || { echo "abstract read-back: see $@.new"; exit 1; }
	mv -f $@.new $@

# CONSTRAINTS, PARASITICS AND NETLIST READ BACK
# Each mode is timed at each corner on the delivered netlist and that
# corner's SPEF, once with the delivered constraints of that corner and once
# with the source constraints, in sessions of their own. Each session reads
# setup and hold.
VIEW_TAG_slow    := SS
VIEW_TAG_typical := TT
VIEW_TAG_fast    := FF

# $(call view_timing_session,NAME,SDC,MODE,CORNER)
define view_timing_session
$(READ_BACK)/$(1).txt: $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_$(4).spef $(2) constraints/common.sdc \
  flow/read_back_timing.tcl
	@mkdir -p $$(@D)
	rm -f $$@
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_MODE=$(3) VIEW_CORNER=$(VIEW_TAG_$(4)) VIEW_NETLIST=$(VIEW_DIR)/$(TOP).v \
	  VIEW_SPEF=$(VIEW_DIR)/$(TOP)_$(4).spef VIEW_SDC=$(2) VIEW_OUT=$$@ \
	  $(STA) -no_splash -exit flow/read_back_timing.tcl > $(READ_BACK)/$(1).log 2>&1 \
	  || { tail -20 $(READ_BACK)/$(1).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_timing_session,delivered_$(mode)_$(corner),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).sdc,$(mode),$(corner))) \
  $(eval $(call view_timing_session,source_$(mode)_$(corner),$(VIEW_SDC_$(mode)),$(mode),$(corner)))))

VIEW_DELIVERED = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(READ_BACK)/delivered_$(mode)_$(corner).txt))
VIEW_SOURCE = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(READ_BACK)/source_$(mode)_$(corner).txt))
VIEW_ARRIVALS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/arrivals_$(corner).txt)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).sdc))

# The model copies are held to the delivered copies line by line.
$(READ_BACK)/timing.rpt: $(VIEW_DELIVERED) $(VIEW_SOURCE) $(VIEW_ARRIVALS) $(VIEW_SDCS) $(VIEW_SDCS:.sdc=_model.sdc) \
  scripts/check_views.py scripts/report_records.py
	$(PYTHON) scripts/check_views.py timing --delivered $(VIEW_DELIVERED) --source $(VIEW_SOURCE) \
	  --arrivals $(VIEW_ARRIVALS) --sdcs $(VIEW_SDCS) --top $(TOP) --modes $(VIEW_MODES) --tolerance $(VIEW_TOLERANCE) \
	  --out $@.new || { echo "timing read-back: see $@.new"; exit 1; }
	mv -f $@.new $@
