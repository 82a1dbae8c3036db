# MUTANT PROOFS
FORMAL_DIR  := build/formal
SBY         ?= sby
FORMAL_JOBS ?= 2

# sby joins the job server named in MAKEFLAGS and can wait there for a token
# that never comes under make -j, so the proofs run without make's variables
# and take FORMAL_JOBS processes of their own.
mutant-proofs sram-gate-proof: SBY := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(SBY)

BUFFER_TASKS := restart_empty:PASS after_restart_empty:PASS restart_unlocked:PASS head_holds:PASS \
                free_clocks_after_restart:FAIL cover:PASS
DESKEW_TASKS := mutant7:PASS mutant99:PASS restart_b:PASS \
                mutant7_free_b_head:FAIL mutant99_free_after_restart:FAIL cover:PASS

task_names = $(foreach entry,$(1),$(firstword $(subst :, ,$(entry))))

# Runs the tasks of one .sby file and compares each task's status with the expected one, PASS for
# proofs and covers and FAIL for negative runs. A missing status, an error, a time-out or an
# unknown result fails like a wrong verdict.
# $(call formal_run,NAME,TASK:EXPECTED ...)
define formal_run
FORMAL_DIR=$(FORMAL_DIR) $(SBY) -j $(FORMAL_JOBS) --prefix $(FORMAL_DIR)/$(1) tests/formal/$(1).sby \
  $(call task_names,$(2)) > $(FORMAL_DIR)/$(1).log 2>&1 || { echo "$(1): sby exit $$?"; failed=1; }; \
for entry in $(2); do \
  task=$${entry%%:*}; expected=$${entry##*:}; workdir=$(FORMAL_DIR)/$(1)_$$task; \
  verdict=missing; \
  if [ -f $$workdir/status ]; then read verdict code process_time < $$workdir/status; fi; \
  if [ "$$verdict" = "$$expected" ]; then result=ok; else result=WRONG; failed=1; fi; \
  echo "$(1) $$task: $$verdict, expected $$expected, $$result"; \
done
endef

.PHONY: mutant-proofs
mutant-proofs: $(FORMAL_DIR)/link_deskew_m7.sv
	rm -rf $(FORMAL_DIR)/buffer_* $(FORMAL_DIR)/deskew_*
	@start=$$(date +%s); failed=0; \
	$(call formal_run,buffer,$(BUFFER_TASKS)); \
	$(call formal_run,deskew,$(DESKEW_TASKS)); \
	echo "mutant proofs: $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -ne 0 ]; then echo "mutant proofs: failed, see $(FORMAL_DIR)/*.log"; fi; \
	exit $$failed

# MUTANT COPIES
# patch writes to standard output because it refuses an output path through the build link. With
# no fuzz, a change of the RTL near the mutant stops the run instead of moving the mutant.
$(FORMAL_DIR)/link_deskew_m7.sv: rtl/link_deskew.sv tests/formal/mutant7.patch
	mkdir -p $(FORMAL_DIR)
	patch -s -F 0 -r - -o - rtl/link_deskew.sv tests/formal/mutant7.patch > $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

# SRAM CLOCK GATE PROOF
# The wrappers are those of release 1.2's patched copy (lp/lp.mk).
SRAM_GATE_SRC     := $(LP_SRC)
SRAM_GATE_MUTANTS := $(FORMAL_DIR)/sram_256x64_pending0.sv $(FORMAL_DIR)/sram_256x64_ce_only.sv
SRAM_GATE_TASKS   := narrow:PASS wide:PASS pending_zero:FAIL enable_ce:FAIL any_start:FAIL cover:PASS

.PHONY: sram-gate-proof
sram-gate-proof: $(SRAM_GATE_SRC)/applied $(SRAM_GATE_MUTANTS)
	rm -rf $(FORMAL_DIR)/sram_gate_*
	@start=$$(date +%s); failed=0; \
	$(call formal_run,sram_gate,$(SRAM_GATE_TASKS)); \
	echo "sram gate proof: $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -ne 0 ]; then echo "sram gate proof: failed, see $(FORMAL_DIR)/sram_gate.log"; fi; \
	exit $$failed

$(FORMAL_DIR)/sram_256x64_%.sv: $(SRAM_GATE_SRC)/applied tests/formal/sram_gate_%.patch
	mkdir -p $(FORMAL_DIR)
	patch -s -F 0 -r - -o - $(SRAM_GATE_SRC)/rtl/sram_256x64.sv tests/formal/sram_gate_$*.patch > $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@
