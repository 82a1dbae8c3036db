# HOLD GAP BETWEEN THE FLOW AND SIGN-OFF
# Hold slack per endpoint in the hold stage's own timing and in sign-off's, and
# the distribution of their difference. Included by the top Makefile after
# release 1.2's and the grade's rules. The defaults are release 1.2's, and
# g58-hold-gap runs the same rules on the grade:
#   make -j3 lp-hold-gap
#   make -j3 g58-hold-gap

HOLD_GAP_PNR_DIR     ?= $(LP_PNR_DIR)
HOLD_GAP_SIGNOFF_DIR ?= build/signoff/$(TOP)_lp
HOLD_GAP_SPEF        ?= $(HOLD_GAP_SIGNOFF_DIR)/parasitics/FF.spef
HOLD_GAP_LIBERTY     ?= $(HOLD_GAP_SIGNOFF_DIR)/liberty$(abspath $(PLATFORM_DIR))/lib/NLDM
HOLD_GAP_FLOW_SDC    ?= constraints/flow.sdc
HOLD_GAP_SDC_func    ?= constraints/func.sdc
HOLD_GAP_SDC_shift   ?= constraints/shift.sdc
HOLD_GAP_REPORT      ?= $(LP_REPORT_DIR)/hold_gap.rpt
HOLD_GAP_TITLE       ?= Hold slack of release 1.2, flow against sign-off
HOLD_GAP_THREADS     ?= 1
HOLD_GAP_BOUND       := 40
HOLD_GAP_SELECT      := 20
HOLD_GAP_MODES       := func shift

HOLD_GAP_DATA := $(basename $(HOLD_GAP_REPORT))
HOLD_GAP_ENV   = PLATFORM_DIR=$(PLATFORM_DIR) HOLD_BOUND=$(HOLD_GAP_BOUND)

# INPUTS
# The layout's files are hashed, not made, so that a report never starts the
# layout stages. A missing input stops the rule here.
$(HOLD_GAP_DATA)/inputs.sums: FORCE
	@mkdir -p $(@D)
	@sha256sum $(HOLD_GAP_PNR_DIR)/eco.odb $(HOLD_GAP_PNR_DIR)/final.def $(HOLD_GAP_SPEF) \
	  $(HOLD_GAP_FLOW_SDC) $(foreach mode,$(HOLD_GAP_MODES),$(HOLD_GAP_SDC_$(mode))) constraints/common.sdc \
	  $(wildcard $(HOLD_GAP_LIBERTY)/*_FF_*) flow/corners.tcl flow/reports/hold_endpoints.tcl > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# FLOW VIEW
# The database after hold repair, in the router, as the hold stage times it.
$(HOLD_GAP_DATA)/flow.txt: $(HOLD_GAP_DATA)/inputs.sums
	$(HOLD_GAP_ENV) PNR_DIR=$(HOLD_GAP_PNR_DIR) PNR_THREADS=$(HOLD_GAP_THREADS) HOLD_VIEW=flow \
	  HOLD_LAYOUT=$(HOLD_GAP_PNR_DIR)/eco.odb HOLD_SDC=$(HOLD_GAP_FLOW_SDC) HOLD_PARASITICS=extract HOLD_OUT=$@ \
	  $(PNR) -no_splash -exit flow/reports/hold_endpoints.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }

# SIGN-OFF VIEW
# One session for each mode at FF, in OpenROAD's timer, which sign-off uses.
# The router's timer takes a port budget's reference register at its late
# clock arrival for hold, so it read the output ports of release 1.2 19 ps
# below sign-off in func, and input paths up to 13 ps.
$(HOLD_GAP_DATA)/signoff_%.txt: $(HOLD_GAP_DATA)/inputs.sums
	$(HOLD_GAP_ENV) HOLD_VIEW=signoff HOLD_CORNER=FF HOLD_THREADS=$(HOLD_GAP_THREADS) \
	  HOLD_LAYOUT=$(HOLD_GAP_PNR_DIR)/final.def HOLD_SDC=$(HOLD_GAP_SDC_$*) HOLD_PARASITICS=$(HOLD_GAP_SPEF) \
	  HOLD_LIBERTY=$(HOLD_GAP_LIBERTY) HOLD_OUT=$@ \
	  $(OPENROAD) -no_splash -no_init -exit flow/reports/hold_endpoints.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }

# REPORT
HOLD_GAP_VIEWS  := $(HOLD_GAP_DATA)/flow.txt $(foreach mode,$(HOLD_GAP_MODES),$(HOLD_GAP_DATA)/signoff_$(mode).txt)
HOLD_GAP_CHECKS := $(foreach mode,$(HOLD_GAP_MODES),$(HOLD_GAP_SIGNOFF_DIR)/timing/$(mode)/FF/hold.rpt)

$(HOLD_GAP_REPORT): $(HOLD_GAP_VIEWS) $(HOLD_GAP_CHECKS) scripts/report_hold_gap.py
	$(PYTHON) scripts/report_hold_gap.py --flow $(HOLD_GAP_DATA)/flow.txt \
	  $(foreach mode,$(HOLD_GAP_MODES),--signoff $(mode)=$(HOLD_GAP_DATA)/signoff_$(mode).txt \
	  --check $(mode)=$(HOLD_GAP_SIGNOFF_DIR)/timing/$(mode)/FF/hold.rpt) \
	  --select $(HOLD_GAP_SELECT) --title "$(HOLD_GAP_TITLE)" --out $@

.PHONY: hold-gap lp-hold-gap g58-hold-gap
hold-gap: $(HOLD_GAP_REPORT)

lp-hold-gap: hold-gap

g58-hold-gap:
	$(MAKE) hold-gap HOLD_GAP_PNR_DIR=$(G58_PNR_DIR) HOLD_GAP_SIGNOFF_DIR=build/signoff/$(TOP)_58g \
	  HOLD_GAP_FLOW_SDC=$(G58_SDC) HOLD_GAP_SDC_func=constraints/func_58g.sdc \
	  HOLD_GAP_REPORT=$(G58_DIR)/reports/hold_gap.rpt HOLD_GAP_TITLE="Hold slack of the 58 Gb/s grade, flow against sign-off"
