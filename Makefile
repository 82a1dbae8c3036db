# TOOLS AND STAGES
include tools/tools.mk
include flow/flow.mk
include flow/sim.mk
include flow/reports.mk
include flow/views.mk
-include model/model.mk
include eco/eco.mk
include lp/lp.mk
include g58/g58.mk
include eco/metal/metal.mk
include eco/metal/picture.mk
include m128/m128.mk
include flow/hold_gap.mk
include tests/formal/formal.mk
include tests/faults/faults.mk

SIGNOFF ?= signoff
CONFIG  := signoff/rob_rx.toml
CI_DIR  := build/ci

.DEFAULT_GOAL := test

# CONTINUOUS INTEGRATION
# Function checks on the sources of release 1.0 (with coverage and mutants), the proofs behind two
# surviving mutants, the function checks of release 1.1's patched copy (with coverage and mutants),
# the restart run on release 1.0's RTL, which must fail, and the mutants of the release 1.1 change,
# the layout through placement, the equivalence of the placed netlist with the RTL, the early
# sign-off on the placed DEF, the floorplan and scan targets, and the documents. The function
# checks of release 1.2's patched copy and the proof of its SRAM clock gates run as well, the
# 58G grade's function checks on its patched copy and its early sign-off on its placed DEF,
# release 1.4's function checks on its patched copy, its LOCK_LOST runs on release 1.3's RTL,
# which must fail, and the mutants of its change, and for release 1.5 the comparison of its
# sources with release 1.4's, its function checks on its patched copy, the model check of the
# 256x128 macro model, the SRAM gate proof of its wrapper, the mutants of its change and its
# early sign-off on its placed DEF.
#
# The formal proofs and the mutants of release 1.5 run first, side by side, and the other checks
# then in five chains side by side, each chain one check at a time, with CI_FUNCTION_JOBS cores
# for every function run of the sign-off command. The proofs run alone because their time-outs
# are wall-clock times, which the function runs' load can reach. A failing check fails its chain
# and the chains go on. The patched copies are made first, and every check's make holds them
# (-o), because two makes that check one copy at once can both rewrite its sums file and start
# the copy again under a running check. The checks on release 1.0's placed database stay in one
# chain for the same reason, since the constraint and equivalence checks run makes of their own
# on it.
FUNCTION_JOBS    ?=
FUNCTION_CORES    = $(if $(FUNCTION_JOBS),-j $(FUNCTION_JOBS))
CI_FUNCTION_JOBS ?= 4

CI_PROOFS  := m128-mutants mutant-proofs m128-sram-gate-proof sram-gate-proof
CI_CHAIN_1 := function lp-function
CI_CHAIN_2 := eco-function g58-function
CI_CHAIN_3 := metal-function m128-function
CI_CHAIN_4 := place constraints-place equiv-place early check-layout g58-early m128-early
CI_CHAIN_5 := doc-check m128-source-diff m128-model-check m128-model-check-fault eco-restart-base eco-mutants \
  metal-lock-lost-base metal-mutants fault-runs
CI_CHAINS  := $(addprefix ci-chain-,1 2 3 4 5)
CI_SOURCES := $(ECO_SRC)/applied $(LP_SRC)/applied $(G58_SRC)/applied $(METAL_SRC)/applied $(M128_SRC)/applied
CI_MAKE     = $(MAKE) --no-print-directory $(addprefix -o ,$(CI_SOURCES))

.PHONY: test ci-sources $(addprefix ci-proof-,$(CI_PROOFS)) $(CI_CHAINS) function early equiv-place \
  constraints-place doc-check
test:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_PROOFS)) --output-sync=target $(addprefix ci-proof-,$(CI_PROOFS)) \
	  || status=1; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_CHAINS)) --output-sync=target FUNCTION_JOBS=$(CI_FUNCTION_JOBS) \
	  $(CI_CHAINS) || status=1; \
	echo "ci: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

ci-sources: $(CI_SOURCES)

$(addprefix ci-proof-,$(CI_PROOFS)): ci-proof-%: ci-sources
	@start=$$(date +%s); \
	if $(CI_MAKE) $*; then result=passed; else result=FAILED; fi; \
	echo "ci: proofs, $* $$result in $$(( $$(date +%s) - start )) s"; \
	[ $$result = passed ]

$(CI_CHAINS): ci-chain-%: ci-sources
	@status=0; for target in $(CI_CHAIN_$*); do \
	  start=$$(date +%s); \
	  if $(CI_MAKE) $$target; then result=passed; else result=FAILED; status=1; fi; \
	  echo "ci: chain $*, $$target $$result in $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

function:
	$(SIGNOFF) run $(CONFIG) $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

constraints-place: place
	mkdir -p $(CI_DIR)
	$(MAKE) check-constraints NETLIST=$(PNR_DIR)/place.v SDC=constraints/func.sdc CONSTRAINT_LOG=$(CI_DIR)/constraints_func.log
	$(MAKE) check-constraints NETLIST=$(PNR_DIR)/place.v SDC=constraints/shift.sdc CONSTRAINT_LOG=$(CI_DIR)/constraints_shift.log

equiv-place: place
	$(MAKE) equiv NETLIST=$(PNR_DIR)/place.v EQUIV_NAME=place

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PNR_DIR)/place.def --out $(CI_DIR)/early

# DOCUMENTS
# Every document must parse as reStructuredText without a warning.
DOCUMENTS := README.rst $(wildcard doc/*.rst runs/*.rst tests/*/README.rst)

doc-check:
	@for file in $(DOCUMENTS); do \
	  $(PYTHON) -m docutils --halt=warning $$file > /dev/null || { echo "documents: $$file does not parse"; exit 1; }; \
	done; echo "documents: $(words $(DOCUMENTS)) parse"

# SIGN-OFF
# Rebuilds release 1.0's layout to GDS and signs it off, then the functional
# ECO of release 1.1 on it, release 1.2's layout, the 58G grade's, the metal
# ECO of release 1.4 on the grade's and the derivative of release 1.5, each to
# GDS with its views. The scan shift through the routed netlist, the
# four-state reset check and the project's own reports run on the layouts of
# releases 1.1 to 1.5, and the sign-off command on all six. The layouts are
# built first, since each configuration's frozen table reads the one before
# it. Releases 1.0, 1.1 and 1.2 then form one chain of checks, releases 1.3
# and 1.4 a second, since release 1.4's reports read release 1.3's sign-off
# run, and release 1.5 a third, and make -j runs the three side by side. Each
# chain holds one sign-off run at a time, on SIGNOFF_JOBS jobs, since five
# runs at once ran out of the machine's 47 GB. Every check runs, and the
# target fails if any did. SIGNOFF_FLAGS=--record writes the ECO's rows of
# runs/signoff.csv, LP_SIGNOFF_FLAGS those of release 1.2, G58_SIGNOFF_FLAGS
# those of the grade, METAL_SIGNOFF_FLAGS those of release 1.4,
# M128_SIGNOFF_FLAGS those of release 1.5 and BASE_SIGNOFF_FLAGS those of
# release 1.0.
SIGNOFF_FLAGS ?=
BASE_SIGNOFF_FLAGS ?=
LP_SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6

.PHONY: signoff signoff-chain-1 signoff-chain-2 signoff-chain-3 base-release eco-release base-signoff instance-report \
  lp-signoff
signoff:
	$(MAKE) gds eco-gds lp-gds g58-gds m128-gds
	$(MAKE) metal-gds
	$(MAKE) -k signoff-chain-1 signoff-chain-2 signoff-chain-3

signoff-chain-1:
	status=0; \
	$(MAKE) base-release || status=1; \
	$(MAKE) eco-release || status=1; \
	$(MAKE) lp-signoff || status=1; \
	exit $$status

signoff-chain-2:
	status=0; \
	$(MAKE) g58-signoff || status=1; \
	$(MAKE) metal-signoff || status=1; \
	exit $$status

signoff-chain-3: m128-signoff

# Release 1.0 and its path excerpts.
base-release: gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(BASE_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) path-report || status=1; \
	exit $$status

# Release 1.1, with the own checks on its layout.
eco-release: eco-gds
	status=0; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) eco-scan-shift || status=1; \
	$(MAKE) eco-reset-xcheck || status=1; \
	$(MAKE) eco-own-reports || status=1; \
	$(MAKE) instance-report || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-path-report || status=1; \
	exit $$status

# Release 1.2 alone, with the own checks on its layout.
lp-signoff: lp-gds
	status=0; \
	$(MAKE) lp-check-layout || status=1; \
	$(MAKE) lp-views || status=1; \
	$(MAKE) lp-scan-shift || status=1; \
	$(MAKE) lp-reset-xcheck || status=1; \
	$(MAKE) lp-own-reports || status=1; \
	$(MAKE) lp-instance-report || status=1; \
	$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_JOBS) $(LP_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) lp-power-report || status=1; \
	$(MAKE) lp-path-report || status=1; \
	exit $$status

# Release 1.0 alone, with the own checks on its layout.
base-signoff: gds
	status=0; \
	$(MAKE) scan-shift SCAN_NETLIST=$(PNR_DIR)/final.v || status=1; \
	$(MAKE) reset-xcheck || status=1; \
	$(MAKE) -k own-reports || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(BASE_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) path-report || status=1; \
	exit $$status

# INSTANCE COUNTS
# Instances of both layouts by kind, beside the synthesized netlist of the same build. The ECO's
# layout keeps release 1.0's synthesized cells, so those are its reference too.
instance-report: $(PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.odb
	mkdir -p $(ECO_REPORT_DIR)
	$(PYTHON) scripts/report_instances.py --def $(PNR_DIR)/final.def --synth $(SYN_NETLIST) \
	  --title "release 1.0" --out $(REPORT_DIR)/instances.rpt
	$(PYTHON) scripts/report_instances.py --def $(ECO_PNR_DIR)/final.def --synth $(SYN_NETLIST) \
	  --title "release 1.1" --out $(ECO_REPORT_DIR)/instances.rpt

# PATH EXCERPTS
# The worst setup path of each clock at SS and hold path at FF in both modes,
# read from the last sign-off run's timing reports for the run records.
.PHONY: path-report
path-report:
	mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/report_paths.py build/signoff/$(TOP)/timing --out $(REPORT_DIR)/paths.rst

# README PICTURE
# The committed picture of the routed layout is made by this rule. The viewer
# draws standard cells only while a row is a pixel high or more, so the scale
# is one row (0.27 um) a pixel.
doc/layout.png: $(PNR_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PNR_DIR)/final.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.27 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/readme_picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/readme_picture.log; exit 1; }
