# SRAM CLOCK GATE PROOF OF THE DERIVATIVE
# The two-macro line memory wrapper of the derivative's patched copy against
# two fakeram_256x128 models on the free clock, with a read bit of each macro
# compared, and release 1.2's header proof on the derivative's copy. Each
# negative task compares one macro only, so each macro's gate must show the
# fault on its own. The edges tasks count the edges at each macro's clock pin
# in function mode against a gate enable rebuilt from the ports, and their
# negative tasks run the clock mutants of m128/mutants that the line task
# cannot tell from the patched copy. formal_run is that of the mutant proofs.
FORMAL_DIR ?= build/formal
SBY        ?= sby

M128_SRAM_GATE_MUTANTS := $(addprefix $(FORMAL_DIR)/m128_sram_256x256_,gate0_ce_only.sv gate1_ce_only.sv pending0.sv) \
                          $(addprefix $(FORMAL_DIR)/m128_mutant_,gate1-ungated.sv gate1-test-enable-1.sv pending-any.sv)
M128_SRAM_GATE_TASKS   := line:PASS header:PASS enable_ce0:FAIL enable_ce1:FAIL pending_zero0:FAIL pending_zero1:FAIL \
                          any_start0:FAIL any_start1:FAIL cover:PASS \
                          edges:PASS edges_ungated1:FAIL edges_test_enable1:FAIL edges_pending_any:FAIL edges_cover:PASS

# sby joins the job server named in MAKEFLAGS and hung waiting for a token
# under make -j2, so it runs without make's variables and takes its own
# FORMAL_JOBS processes. The tasks' time-outs are wall-clock times, which a
# loaded machine reached, so they are set well above the 43 s of a quiet run.
# Once sby hung after a task's time-out with a finished child, so the whole
# run is bounded too, and a run that is cut off leaves no status and fails.
.PHONY: m128-sram-gate-proof
m128-sram-gate-proof: SBY := timeout -k 30 1800 env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(SBY)

m128-sram-gate-proof: $(M128_SRC)/applied $(M128_SRAM_GATE_MUTANTS)
	rm -rf $(FORMAL_DIR)/m128_sram_gate_*
	@start=$$(date +%s); failed=0; \
	$(call formal_run,m128_sram_gate,$(M128_SRAM_GATE_TASKS)); \
	echo "m128 sram gate proof: $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -ne 0 ]; then echo "m128 sram gate proof: failed, see $(FORMAL_DIR)/m128_sram_gate.log"; fi; \
	exit $$failed

# MUTANT COPIES
$(FORMAL_DIR)/m128_sram_256x256_%.sv: $(M128_SRC)/applied tests/formal/m128_sram_%.patch
	mkdir -p $(@D)
	patch -s -F 0 -r - -o - $(M128_SRC)/rtl/sram_256x256.sv tests/formal/m128_sram_$*.patch > $@.new \
	  || { rm -f $@.new; exit 1; }
	mv $@.new $@

# The edges tasks' negative copies come from the mutant patches themselves, so
# that they and the mutant run test the same change.
$(FORMAL_DIR)/m128_mutant_%.sv: $(M128_SRC)/applied m128/mutants/%.patch
	mkdir -p $(@D)
	patch -s -F 0 -r - -o - $(M128_SRC)/rtl/sram_256x256.sv m128/mutants/$*.patch > $@.new \
	  || { rm -f $@.new; exit 1; }
	mv $@.new $@
