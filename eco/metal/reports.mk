# REPORTS ON THE METAL ECO (RELEASE 1.4)
# The layout check with the used spares counted apart, the change list
# against release 1.3's layout, and the timing of the nets that the change
# touched. Included by eco/metal/metal.mk.

METAL_REPORT_DIR := $(METAL_DIR)/reports

.PHONY: metal-check-layout metal-change-list metal-touched

# LAYOUT CHECK
# Release 1.3's check and spare options on the ECO's DEF. The finished layout
# holds fill and decap cells, which the placed utilization leaves out, and the
# spares that the change wired are checked whole instead of tied and open.
metal-check-layout: $(METAL_PNR_DIR)/final.odb
	@mkdir -p $(METAL_REPORT_DIR)
	$(G58_CHECK_LAYOUT) --spares-used --filled --placed $(METAL_PNR_DIR)/final.def \
	  > $(METAL_REPORT_DIR)/check_layout.txt 2>&1 || { cat $(METAL_REPORT_DIR)/check_layout.txt; exit 1; }
	@cat $(METAL_REPORT_DIR)/check_layout.txt

# CHANGE LIST
METAL_CHANGE_LIST := $(METAL_REPORT_DIR)/change_list.rst

$(METAL_CHANGE_LIST): $(G58_PNR_DIR)/final.def $(METAL_PNR_DIR)/final.def scripts/report_metal_eco.py \
  scripts/check_layout.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/report_metal_eco.py --start $(G58_PNR_DIR)/final.def --eco $(METAL_PNR_DIR)/final.def \
	  $(addprefix --lef ,$(METAL_LEFS)) --title "Release 1.4 metal change" --out $@

metal-change-list: $(METAL_CHANGE_LIST)

# TOUCHED NETS
# Every net that the change routed anew or gave pins, timed before and after
# in OpenROAD's timer with sign-off's parasitics and Liberty copies. Before
# is release 1.3's sign-off run, after release 1.4's, or a timing run of its
# configuration where none is there. Each session times setup and hold at
# its corner.
METAL_TOUCHED_DIR  := $(METAL_REPORT_DIR)/touched
METAL_TIMING_RUN   ?= build/signoff/$(TOP)_metal
METAL_TOUCHED_NETS := $(METAL_TOUCHED_DIR)/nets.txt
METAL_TOUCHED_RUNS := func_SS func_FF shift_SS shift_FF
METAL_LIBERTY_COPY  = liberty$(abspath $(PLATFORM_DIR))/lib/NLDM

$(METAL_TOUCHED_NETS): $(METAL_PNR_DIR)/final.odb
	@mkdir -p $(@D)
	sort -u $(METAL_PNR_DIR)/change_nets.txt $(METAL_PNR_DIR)/extend_nets.txt > $@
	test -s $@

# The run's verdict is sign-off's, and only its parasitics and Liberty copies
# are read here, so the target fails only when they are missing.
$(METAL_TIMING_RUN)/parasitics/SS.spef: $(METAL_PNR_DIR)/final.odb
	@mkdir -p $(dir $(METAL_TIMING_RUN))
	-$(SIGNOFF) run $(METAL_CONFIG) --only timing -j 4 --out $(METAL_TIMING_RUN) > $(METAL_TIMING_RUN).log 2>&1
	grep -E "^(PASS|FAIL) +slack " $(METAL_TIMING_RUN).log
	test -f $(METAL_TIMING_RUN)/parasitics/FF.spef -a -d $(METAL_TIMING_RUN)/$(METAL_LIBERTY_COPY)
	test -f $@

# $(call metal_touched_session,SIDE,MODE,CORNER,DEF,RUN)
define metal_touched_session
$(METAL_TOUCHED_DIR)/$(1)/$(2)_$(3).tsv: $(4) $(5)/parasitics/SS.spef $(METAL_TOUCHED_NETS) flow/reports/metal_touched.tcl
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT_THREADS=2 REPORT_DEF=$(4) REPORT_CORNER=$(3) \
	  REPORT_SDC=$(call g58_class_sdc,$(2)) REPORT_PARASITICS=$(5)/parasitics/$(3).spef \
	  REPORT_LIBERTY=$(5)/$(METAL_LIBERTY_COPY) REPORT_NETS=$(METAL_TOUCHED_NETS) REPORT_OUT=$$@ \
	  $(OPENROAD) -no_splash -no_init -exit flow/reports/metal_touched.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -20 $$(basename $$@).log; exit 1; }
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call metal_touched_session,before,$(mode),$(corner),$\
  $(G58_PNR_DIR)/final.def,$(G58_TIMING_RUN)))))
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call metal_touched_session,after,$(mode),$(corner),$\
  $(METAL_PNR_DIR)/final.def,$(METAL_TIMING_RUN)))))

$(METAL_REPORT_DIR)/touched.rst: $(foreach side,before after,$(foreach run,$(METAL_TOUCHED_RUNS),\
  $(METAL_TOUCHED_DIR)/$(side)/$(run).tsv)) scripts/report_touched.py
	$(PYTHON) scripts/report_touched.py --before $(METAL_TOUCHED_DIR)/before --after $(METAL_TOUCHED_DIR)/after \
	  --runs "$(METAL_TOUCHED_RUNS)" --hold-bound 8 --hold-corner FF --out $@

metal-touched: $(METAL_REPORT_DIR)/touched.rst
