# HAND-OFF VIEWS
# Layout, abstract, netlist, the constraints of both modes, Liberty and SPEF
# for each corner, and the Gray bus report. Each timing view comes from a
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

VIEW_ENV  = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) PNR_SDC=$(PNR_SDC) PNR_THREADS=$(VIEW_THREADS) \
  VIEW_DIR=$(VIEW_DIR)
READ_BACK = $(VIEW_DIR)/read_back
VIEW_GRAY = $(VIEW_DIR)/gray_buses

VIEW_FILES = $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).lef \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc $(VIEW_DIR)/$(TOP)_$(mode)_model.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib $(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_CHECKS = $(VIEW_DIR)/$(TOP)_gray_buses.rpt $(READ_BACK)/layout.rpt $(READ_BACK)/abstract.rpt \
  $(READ_BACK)/timing.rpt

.PHONY: views
views: $(VIEW_FILES) $(VIEW_CHECKS)

# LAYOUT AND NETLIST
$(VIEW_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(TOP).v: $(PNR_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/final.v $@

# ABSTRACT
$(VIEW_DIR)/$(TOP).lef: $(PNR_DIR)/final.odb flow/views.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW_STEP=lef PNR_CORNERS=slow $(PNR) -no_splash -exit flow/views.tcl \
	  > $(VIEW_DIR)/lef.log 2>&1 || { tail -20 $(VIEW_DIR)/lef.log; exit 1; }

# PARASITICS AND CLOCK ARRIVALS
$(VIEW_DIR)/$(TOP)_%.spef $(VIEW_DIR)/arrivals_%.txt: $(PNR_DIR)/final.odb flow/views.tcl constraints/func.sdc \
  constraints/common.sdc
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW_STEP=parasitics PNR_CORNERS=$* VIEW_SDC=constraints/func.sdc $(PNR) -no_splash -exit \
	  flow/views.tcl > $(VIEW_DIR)/parasitics_$*.log 2>&1 || { tail -20 $(VIEW_DIR)/parasitics_$*.log; exit 1; }

# CONSTRAINTS
# The delivered copy is flat and stands alone. Port budgets are written as
# numbers against the arrivals above, and every comment of the source stays
# with its command.
VIEW_ARRIVALS = $(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEW_DIR)/arrivals_$(corner).txt)

define view_constraints
$(VIEW_DIR)/$(TOP)_$(1).sdc $(VIEW_DIR)/$(TOP)_$(1)_model.sdc &: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/arrivals_$(corner).txt) \
  flow/flatten_sdc.tcl constraints/$(1).sdc constraints/common.sdc
	VIEW_SDC=constraints/$(1).sdc VIEW_MODE=$(1) VIEW_LAYOUT=$(PNR_DIR)/final.def VIEW_ARRIVALS="$(VIEW_ARRIVALS)" \
	  VIEW_SIGNOFF_SDC=$(VIEW_SIGNOFF_SDC) VIEW_OUT=$(VIEW_DIR)/$(TOP)_$(1).sdc \
	  VIEW_MODEL_OUT=$(VIEW_DIR)/$(TOP)_$(1)_model.sdc $(TCLSH) flow/flatten_sdc.tcl > $(VIEW_DIR)/sdc_$(1).log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/sdc_$(1).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints,$(mode))))

# TIMING MODELS
$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/$(TOP)_%.spef $(VIEW_DIR)/$(TOP)_func_model.sdc $(PNR_DIR)/final.odb \
  flow/views.tcl
	$(VIEW_ENV) VIEW_STEP=model PNR_CORNERS=$* $(PNR) -no_splash -exit flow/views.tcl \
	  > $(VIEW_DIR)/model_$*.log 2>&1 || { tail -20 $(VIEW_DIR)/model_$*.log; exit 1; }

# GRAY BUSES
# The report's own timing sessions read the delivered SPEF of their corner.
define view_gray_session
$(VIEW_GRAY)/func_$(1).txt: $(PNR_DIR)/final.odb $(VIEW_DIR)/$(TOP)_$(2).spef constraints/func.sdc \
  constraints/common.sdc flow/reports/timing.tcl
	@mkdir -p $$(@D)
	rm -f $$@
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT_THREADS=$(VIEW_THREADS) REPORT_DEF=$(PNR_DIR)/final.def \
	  REPORT_CORNER=$(1) REPORT_MODE=func REPORT_SDC=constraints/func.sdc \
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
$(READ_BACK)/layout.rpt: $(VIEW_DIR)/$(TOP).gds $(PNR_DIR)/final.def scripts/check_views.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/check_views.py layout --gds $(VIEW_DIR)/$(TOP).gds --def $(PNR_DIR)/final.def \
	  --top $(TOP) --out $@.new || { echo "layout read-back: see $@.new"; exit 1; }
	mv -f $@.new $@

# ABSTRACT AND MODELS READ BACK
# A small top instantiates the block, with the abstract and the three models.
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)

$(READ_BACK)/abstract.rpt: $(VIEW_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_DIR)/$(TOP).v $(PNR_DIR)/final.def \
  flow/read_back_abstract.tcl scripts/check_views.py
	@mkdir -p $(@D)
	rm -f $(READ_BACK)/abstract.txt
	$(PYTHON) scripts/check_views.py top --netlist $(VIEW_DIR)/$(TOP).v --top $(TOP) --out $(READ_BACK)/top.v
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_TOP=$(READ_BACK)/top.v VIEW_OUT=$(READ_BACK)/abstract.txt \
	  $(OPENROAD) -no_init -exit flow/read_back_abstract.tcl > $(READ_BACK)/abstract.log 2>&1 \
	  || { tail -20 $(READ_BACK)/abstract.log; exit 1; }
	$(PYTHON) scripts/check_views.py abstract --records $(READ_BACK)/abstract.txt --netlist $(VIEW_DIR)/$(TOP).v \
	  --def $(PNR_DIR)/final.def --lef $(VIEW_DIR)/$(TOP).lef --libs $(VIEW_LIBS) --top $(TOP) --out $@.new \
	  || { echo "abstract read-back: see $@.new"; exit 1; }
	mv -f $@.new $@

# CONSTRAINTS, PARASITICS AND NETLIST READ BACK
# The delivered constraints and the source ones are timed in sessions of
# their own on the delivered netlist and SPEF, setup at SS and hold at FF.
# The typical SPEF is read once with the functional constraints.
# $(call view_timing_session,NAME,SDC,MODE,CORNER,VIEW CORNER,CHECK)
define view_timing_session
$(READ_BACK)/$(1).txt: $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_$(5).spef $(2) constraints/common.sdc \
  flow/read_back_timing.tcl
	@mkdir -p $$(@D)
	rm -f $$@
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_MODE=$(3) VIEW_CORNER=$(4) VIEW_NETLIST=$(VIEW_DIR)/$(TOP).v \
	  VIEW_SPEF=$(VIEW_DIR)/$(TOP)_$(5).spef VIEW_SDC=$(2) VIEW_CHECK=$(6) VIEW_OUT=$$@ \
	  $(STA) -no_splash -exit flow/read_back_timing.tcl > $(READ_BACK)/$(1).log 2>&1 \
	  || { tail -20 $(READ_BACK)/$(1).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),\
  $(eval $(call view_timing_session,delivered_$(mode)_SS,$(VIEW_DIR)/$(TOP)_$(mode).sdc,$(mode),SS,slow,setup)) \
  $(eval $(call view_timing_session,delivered_$(mode)_FF,$(VIEW_DIR)/$(TOP)_$(mode).sdc,$(mode),FF,fast,hold)) \
  $(eval $(call view_timing_session,source_$(mode)_SS,constraints/$(mode).sdc,$(mode),SS,slow,setup)) \
  $(eval $(call view_timing_session,source_$(mode)_FF,constraints/$(mode).sdc,$(mode),FF,fast,hold)))
$(eval $(call view_timing_session,delivered_func_TT,$(VIEW_DIR)/$(TOP)_func.sdc,func,TT,typical,setup))

VIEW_DELIVERED = $(foreach mode,$(VIEW_MODES),$(READ_BACK)/delivered_$(mode)_SS.txt $(READ_BACK)/delivered_$(mode)_FF.txt) \
  $(READ_BACK)/delivered_func_TT.txt
VIEW_SOURCE = $(foreach mode,$(VIEW_MODES),$(READ_BACK)/source_$(mode)_SS.txt $(READ_BACK)/source_$(mode)_FF.txt)

$(READ_BACK)/timing.rpt: $(VIEW_DELIVERED) $(VIEW_SOURCE) $(VIEW_DIR)/arrivals_slow.txt $(VIEW_DIR)/arrivals_fast.txt \
  scripts/check_views.py
	$(PYTHON) scripts/check_views.py timing --delivered $(VIEW_DELIVERED) --source $(VIEW_SOURCE) \
	  --arrivals $(VIEW_DIR)/arrivals_slow.txt $(VIEW_DIR)/arrivals_fast.txt --modes $(VIEW_MODES) --tolerance $(VIEW_TOLERANCE) --out $@.new || { echo "timing read-back: see $@.new"; exit 1; }
	mv -f $@.new $@
