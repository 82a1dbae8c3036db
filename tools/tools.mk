# TOOLS
SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

PYTHON ?= python3

# DESIGN
TOP      := rob_rx
EB_DEPTH ?= 10
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# LIBRARIES
# Slow corner. Synthesis maps to LVT and RVT. Checks of later netlists also read SLVT, which repair may use.
ASAP7_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_GROUPS := SEQ INVBUF SIMPLE AO OA
vt_libs     = $(foreach group,$(LIB_GROUPS),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(1)_SS_nldm_*.lib*))
# The SRAM macros of the design. The derivative with 256 x 128 line macros sets its own list, which
# every script of the flow reads from the environment.
MACROS     ?= fakeram7_256x256 fakeram_256x64
export MACROS
MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib)
SS_LIBS    := $(call vt_libs,LVT) $(call vt_libs,RVT) $(call vt_libs,SLVT) $(MACRO_LIBS)

# SYNTHESIS
SYN_DIR     ?= build/syn
SYN_THREADS ?= 4
SYN_SDC     := constraints/flow.sdc
SYN_NETLIST := $(SYN_DIR)/$(TOP).v

.PHONY: synth
synth: $(SYN_NETLIST)

# The parameter file changes only with EB_DEPTH, so a new depth rebuilds the netlist and the reference.
$(SYN_DIR)/parameters: FORCE
	mkdir -p $(SYN_DIR)
	echo "EB_DEPTH=$(EB_DEPTH)" | cmp -s - $@ || echo "EB_DEPTH=$(EB_DEPTH)" > $@

.PHONY: FORCE
FORCE:

# SYN_LIKE names an earlier run's choices (reports/choices.txt) for a resynthesis that must be proved
# against that run's netlist or layout.
SYN_LIKE ?=

$(SYN_NETLIST): $(RTL_FILES) tools/synth.tcl constraints/common.sdc $(SYN_SDC) design.json $(SYN_DIR)/parameters \
  $(SYN_LIKE)
	rm -rf $(SYN_DIR)/stages $(SYN_DIR)/reports
	mkdir -p $(SYN_DIR)/reports
	SYN_TOP=$(TOP) SYN_OUT=$(SYN_DIR) SYN_RTL="$(RTL_FILES)" SYN_SDC=$(SYN_SDC) SYN_LIKE=$(SYN_LIKE) \
	EB_DEPTH=$(EB_DEPTH) SYN_THREADS=$(SYN_THREADS) \
	$(SYNTH) tools/synth.tcl > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYN_DIR)/synth.log || true

# CLOCK TREE
# The router's tree builder spends skew on timing unless this bounds it.
CTS_ARGS := -max_skew 40

# EQUIVALENCE
# make equiv NETLIST=path EQUIV_NAME=name proves any netlist of the flow against the RTL. The job runs
# in the real build folder, since the checker refuses paths through the build link.
EQ_DIR      := build/eq
EQ_REF      := $(EQ_DIR)/ref/$(TOP).v
EQUIV_NAME  ?= synth
NETLIST     ?= $(SYN_NETLIST)
EQUIV_WALL  ?= 3600
EQUIV_THREADS ?= 4

$(EQ_REF): $(RTL_FILES) design.json $(SYN_DIR)/parameters
	mkdir -p $(dir $@)
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS)) -G EB_DEPTH=$(EB_DEPTH) \
	  --remove-port scan_out --findings $@.found -o $@ $(RTL_FILES) > $(EQ_DIR)/ref/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref/ref.log; exit 1; }

.PHONY: equiv
equiv: $(EQ_REF) $(NETLIST) $(SYN_NETLIST)
	$(PYTHON) tools/eqcheck_job.py --netlist $(NETLIST) --reference $(EQ_REF) --stages $(SYN_DIR)/stages \
	  --work $(EQ_DIR)/$(EQUIV_NAME) --libs $(SS_LIBS) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)
	cd "$$(realpath $(EQ_DIR)/$(EQUIV_NAME))" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E "Verdict|error" run.log | tail -5; exit $$status

# CONSTRAINT CHECK
# make check-constraints NETLIST=path SDC=path fails on a name that matches nothing, an unconstrained
# endpoint or port, or a report that stops early.
SDC             ?= $(SYN_SDC)
CONSTRAINT_LOG  ?= $(dir $(NETLIST))constraints_$(basename $(notdir $(SDC))).log

.PHONY: check-constraints
check-constraints: $(NETLIST)
	REPORT_LIBS="$(SS_LIBS)" REPORT_NETLIST=$(NETLIST) REPORT_TOP=$(TOP) REPORT_SDC=$(SDC) \
	  $(PNR) -no_splash -exit scripts/constraint_report.tcl > $(CONSTRAINT_LOG) 2>&1 || true
	$(PYTHON) scripts/check_constraints.py $(CONSTRAINT_LOG)
