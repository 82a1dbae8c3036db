# MUTANTS OF THE LINE MEMORY WRAPPER
# Each patch in m128/mutants changes one slice, address, enable or clock gate
# term of the derivative's wrapper, on top of its patched copy. The bench
# list's runs that fill and drain the store run on each copy, fastest first,
# and the first failing run catches the mutant. A mutant that passes them all
# goes to the line task of the SRAM gate proof, with the copy's wrapper in
# place of the patched one, and then to its edges task, and a counterexample
# of either catches it. The patched copy must pass every run and both tasks.
# Included by the top Makefile after m128/m128.mk.
#
# A macro edge in an idle cycle after a read changes only what the macro
# shows after the capture cycle, which the store never reads. The bench
# cannot see the mutants of the pending edge or of ce on that edge
# (gate0-enable-ce-only, gate1-enable-ce-only, pending-zero, ce-stuck1-ram0),
# and the line task, which compares every cycle with free-clocked macros,
# must catch them.
#
# A macro edge with ce low and no read before it changes no data, and only
# the edges task sees it. It must catch gate1-ungated and gate1-test-enable-1,
# which clock ram1 in every cycle, and pending-any, which adds an edge after a
# write followed by an idle cycle.
#
# Equivalent mutants change nothing at the wrapper's ports or at a macro's
# clock pin. Each must pass the runs and both tasks, and the target fails if
# one is caught, since its reason would then be wrong.
# - addr-swap permutes ram1's rows alike for writes and reads, and every row
#   starts at zero, so no access sequence tells it apart.
# - gate-shared clocks ram1 from u_gate0. Both gates have the same enable and
#   test enable, so ram1's pin gets the same edges from either one. Only the
#   clock tree changes (one gate loaded by both macros), which is a matter for
#   the layout.
M128_MUTANT_DIR         := build/m128/mutants
M128_MUTANTS            := $(sort $(basename $(notdir $(wildcard m128/mutants/*.patch))))
M128_EQUIVALENT_MUTANTS := addr-swap gate-shared
M128_KNOWN_SURVIVORS    :=
M128_MUTANT_RUNS        := backpressure workload store cases window resets
M128_MUTANT_JOBS        ?= 4
M128_MUTANT_WALL        ?= 300
M128_MUTANT_PROOF       := tests/formal/m128_sram_gate.sby
M128_MUTANT_MODELS      := $(foreach macro,$(M128_MACROS),tb/models/$(macro).sv)
M128_MUTANT_PERIOD_NS   := $(shell $(PYTHON) -c "import json; print(json.load(open('m128/design.json'))['clocks'][0]['period_ns'])")
M128_MUTANT_VERDICTS    := $(foreach copy,none $(M128_MUTANTS),$(M128_MUTANT_DIR)/$(copy)/verdict)
SBY                     ?= sby

.PHONY: m128-mutants
m128-mutants: sim-tool $(M128_SRC)/applied $(M128_MUTANT_PROOF) $(wildcard m128/mutants/*.patch)
	rm -rf $(M128_MUTANT_DIR)
	@test -n "$(M128_MUTANTS)" || { echo "m128 mutants: no patches in m128/mutants"; exit 1; }
	@for mutant in $(M128_EQUIVALENT_MUTANTS) $(M128_KNOWN_SURVIVORS); do \
	  test -f m128/mutants/$$mutant.patch || { echo "m128 mutants: no patch for $$mutant"; exit 1; }; \
	done
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(M128_MUTANT_JOBS) $(M128_MUTANT_VERDICTS) || exit 1; \
	echo "m128 mutants: $$(( $$(date +%s) - start )) s on $(M128_MUTANT_JOBS) jobs" > $(M128_MUTANT_DIR)/time.txt
	@{ printf "%-22s %-10s %-13s %8s %8s\n" mutant verdict by "bench s" "proof s"; \
	  for copy in none $(M128_MUTANTS); do \
	    read name verdict by bench_ms proof_s < $(M128_MUTANT_DIR)/$$copy/verdict; \
	    case " $(M128_EQUIVALENT_MUTANTS) " in *" $$name "*) [ $$verdict = survived ] && verdict=equivalent;; esac; \
	    [ $$name = none ] && [ $$verdict = survived ] && verdict=passes; \
	    printf "%-22s %-10s %-13s %8s %8s\n" $$name $$verdict $$by $$(echo $$bench_ms | awk '{printf "%.1f", $$1 / 1000}') $$proof_s; \
	  done; cat $(M128_MUTANT_DIR)/time.txt; } | tee $(M128_MUTANT_DIR)/summary.txt
	@read name verdict by rest < $(M128_MUTANT_DIR)/none/verdict; [ $$verdict = survived ] \
	  || { echo "m128 mutants: the patched copy fails the proof"; exit 1; }
	@status=0; for mutant in $(M128_MUTANTS); do \
	  read name verdict by rest < $(M128_MUTANT_DIR)/$$mutant/verdict; \
	  case " $(M128_EQUIVALENT_MUTANTS) " in \
	    *" $$mutant "*) [ $$verdict = survived ] || { echo "m128 mutants: $$mutant is listed as equivalent but is caught by $$by"; status=1; };; \
	    *) if [ $$verdict = survived ]; then \
	         case " $(M128_KNOWN_SURVIVORS) " in *" $$mutant "*) echo "m128 mutants: $$mutant survives, an open item";; \
	         *) echo "m128 mutants: $$mutant survives"; status=1;; esac; \
	       fi;; \
	  esac; \
	done; exit $$status

# CELL MODELS
$(M128_MUTANT_DIR)/cells/cells.f:
	$(PYTHON) scripts/sim_cells.py --kit $(CELL_KIT) --out $(@D) $(addprefix --macro ,$(M128_MACROS))

# BENCH RUNS
# One copy a job, its runs one after another, one simulator thread each. The
# simulator exits 1 on the patched copy too, for concurrent assertions that
# fail in the first two cycles of the reset, so only the bench's closing line
# judges a run. Every mutant waits for the patched copy to pass.
$(foreach mutant,$(M128_MUTANTS),$(M128_MUTANT_DIR)/$(mutant)/bench): $(M128_MUTANT_DIR)/none/bench

$(M128_MUTANT_DIR)/%/bench: SIM_THREADS = 1

$(M128_MUTANT_DIR)/%/bench: $(M128_MUTANT_DIR)/cells/cells.f $(M128_SRC)/applied
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(M128_SRC)/rtl $(@D)/
	@if [ $* != none ]; then patch -d $(@D) -p1 --quiet < m128/mutants/$*.patch || exit 1; fi
	@result="passed all"; start=$$(date +%s%N); \
	for run in $(M128_MUTANT_RUNS); do \
	  log=$(@D)/$$run.log; status=0; \
	  timeout $(M128_MUTANT_WALL) $(SIM_RUN) $(SIM_SEED) 1 $(SIM_DEFINE) ROB_RX_EB_DEPTH=$(EB_DEPTH) \
	    $(SIM_FILES) $(M128_MUTANT_DIR)/cells/cells.f $(M128_MUTANT_MODELS) $(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))) \
	    $(M128_SRC)/tb/rob_rx_tb.sv $(SIM_TOP) rob_rx_tb +test=$$run +period_ns=$(M128_MUTANT_PERIOD_NS) > $$log 2>&1 \
	    || status=$$?; \
	  if [ $$status -gt 1 ]; then echo "m128 mutants: $* $$run: exit $$status, see $$log"; exit 1; fi; \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then continue; fi; \
	  grep -q "^BENCH FAIL" $$log || { echo "m128 mutants: $* $$run: no closing line in $$log"; exit 1; }; \
	  result="caught $$run"; break; \
	done; \
	if [ $* = none ] && [ "$$result" != "passed all" ]; then echo "m128 mutants: the patched copy fails $$run"; exit 1; fi; \
	echo "$$result $$(( ($$(date +%s%N) - start) / 1000000 ))" > $@

# SRAM GATE PROOF
# The proof's line task and then its edges task on a copy that passes the
# runs, with the copy's wrapper named in place of the patched one. sby runs
# outside make's job server, which it would otherwise wait on.
$(M128_MUTANT_DIR)/%/verdict: $(M128_MUTANT_DIR)/%/bench $(M128_MUTANT_PROOF)
	@read result by bench_ms < $<; \
	if [ $$result = caught ]; then echo "$* caught $$by $$bench_ms -" > $@; exit 0; fi; \
	sed "s#$(M128_SRC)/rtl/sram_256x256.sv#$(@D)/rtl/sram_256x256.sv#" $(M128_MUTANT_PROOF) > $(@D)/gate.sby; \
	if ! grep -q "$(@D)/rtl/sram_256x256.sv" $(@D)/gate.sby || grep -q "$(M128_SRC)/rtl/sram_256x256.sv" $(@D)/gate.sby; then \
	  echo "m128 mutants: $(M128_MUTANT_PROOF) does not read $(M128_SRC)/rtl/sram_256x256.sv alone"; exit 1; \
	fi; \
	start=$$(date +%s); verdict=survived; by=-; \
	for task in line edges; do \
	  timeout -k 30 1200 env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(SBY) -f -j 1 --prefix $(@D)/gate $(@D)/gate.sby $$task > $(@D)/gate_$$task.log 2>&1; \
	  proof=missing; if [ -f $(@D)/gate_$$task/status ]; then read proof code seconds < $(@D)/gate_$$task/status; fi; \
	  case $$proof in \
	    PASS) ;; \
	    FAIL) verdict=caught; by=$$task-proof; break;; \
	    *) echo "m128 mutants: $* $$task proof: $$proof, see $(@D)/gate_$$task.log"; exit 1;; \
	  esac; \
	done; \
	echo "$* $$verdict $$by $$bench_ms $$(( $$(date +%s) - start ))" > $@
