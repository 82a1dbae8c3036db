# HAND-OFF VIEWS
# Layout, abstract, netlist, the constraints of both modes and, for each
# corner, Liberty and SPEF. Each timing view comes from a session of its own
# corner.
VIEW_DIR     := build/views
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
VIEW_ENV      = $(ROUTE_ENV) VIEW_DIR=$(VIEW_DIR)

VIEW_FILES := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).lef \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib $(VIEW_DIR)/$(TOP)_$(corner).spef)

.PHONY: views
views: $(VIEW_FILES)

$(VIEW_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(TOP).v: $(PNR_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/final.v $@

$(VIEW_DIR)/$(TOP).lef: $(PNR_DIR)/final.odb flow/views.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW_STEP=lef PNR_CORNERS=slow $(PNR) -no_splash -exit flow/views.tcl \
	  > $(VIEW_DIR)/lef.log 2>&1 || { tail -20 $(VIEW_DIR)/lef.log; exit 1; }

$(VIEW_DIR)/$(TOP)_%_model.sdc $(VIEW_DIR)/$(TOP)_%.sdc: $(PNR_DIR)/final.odb flow/views.tcl constraints/%.sdc constraints/common.sdc
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW_STEP=sdc VIEW_MODE=$* VIEW_SDC=constraints/$*.sdc $(PNR) -no_splash -exit flow/views.tcl \
	  > $(VIEW_DIR)/sdc_$*.log 2>&1 || { tail -20 $(VIEW_DIR)/sdc_$*.log; exit 1; }

$(VIEW_DIR)/$(TOP)_%.spef $(VIEW_DIR)/$(TOP)_%.lib: $(PNR_DIR)/final.odb flow/views.tcl $(VIEW_DIR)/$(TOP)_func_model.sdc
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW_STEP=model PNR_CORNERS=$* $(PNR) -no_splash -exit flow/views.tcl \
	  > $(VIEW_DIR)/model_$*.log 2>&1 || { tail -20 $(VIEW_DIR)/model_$*.log; exit 1; }

