# MODEL CHECK OF FAKERAM_256X128
# The new model runs beside two locked fakeram_256x64 models (bits 63:0 and
# 127:64) over random accesses and idle runs, and rd_out is compared in every
# cycle. M128_MODEL names the model under check, so a copy can be given in its
# place. A run passes only with exit 0 and BENCH PASS as its last line.
M128_MODEL           ?= tb/models/fakeram_256x128.sv
M128_MODEL_DIR       := build/m128/model_check
M128_MODEL_BENCH     := tests/models/fakeram_256x128_check_tb.sv
M128_MODEL_REFERENCE := tb/models/fakeram_256x64.sv
M128_MODEL_SEEDS     ?= 1 2 3
M128_MODEL_CYCLES    ?= 20000
M128_MODEL_WALL      ?= 120
M128_MODEL_FAULTS    := $(sort $(patsubst tests/models/fakeram_256x128_%.patch,%,$(wildcard tests/models/fakeram_256x128_*.patch)))

# Sets verdict to pass, fail (the bench's own BENCH FAIL closing line) or
# error (time-out, crash or no closing line).
# $(call m128_model_run,LOG,MODEL,SEED)
define m128_model_run
mkdir -p $$(dirname $(1)); status=0; start=$$(date +%s%N); \
timeout $(M128_MODEL_WALL) $(SIM_RUN) $(SIM_SEED) $(3) $(M128_MODEL_REFERENCE) $(2) $(M128_MODEL_BENCH) \
  $(SIM_TOP) fakeram_256x128_check_tb +cycles=$(M128_MODEL_CYCLES) > $(1) 2>&1 || status=$$?; \
elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); last=$$(tail -1 $(1)); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=pass; \
elif [ $$status -le 1 ] && [ "$${last#BENCH FAIL: }" != "$$last" ]; then verdict=fail; \
elif [ $$status -eq 124 ]; then verdict="error, time-out after $(M128_MODEL_WALL) s"; \
else verdict="error, exit $$status, last line: $$last"; fi
endef

.PHONY: m128-model-check m128-model-check-fault
m128-model-check m128-model-check-fault: SIM_THREADS = 1

m128-model-check: sim-tool $(M128_MODEL) $(M128_MODEL_REFERENCE) $(M128_MODEL_BENCH)
	rm -rf $(M128_MODEL_DIR)/seed_*
	@failed=0; for seed in $(M128_MODEL_SEEDS); do \
	  log=$(M128_MODEL_DIR)/seed_$$seed.log; \
	  $(call m128_model_run,$$log,$(M128_MODEL),$$seed); \
	  grep "^model check:" $$log; grep "^BENCH FAIL at" $$log; \
	  echo "m128 model check, seed $$seed: $$verdict ($$elapsed ms, $$log)"; \
	  [ "$$verdict" = pass ] || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "m128 model check: $(M128_MODEL) failed"; fi; \
	exit $$failed

# FAULTY COPIES
# Each patch in tests/models puts one fault into a copy of the model, and the
# check must end with BENCH FAIL on every copy. A copy that passes, or a run
# that errs, fails the target. patch writes to standard output because it
# refuses an output path through the build link.
M128_MODEL_FAULT_DIR := $(M128_MODEL_DIR)/faults

m128-model-check-fault: sim-tool $(M128_MODEL_REFERENCE) $(M128_MODEL_BENCH) \
  $(patsubst %,tests/models/fakeram_256x128_%.patch,$(M128_MODEL_FAULTS))
	rm -rf $(M128_MODEL_FAULT_DIR)
	@test -n "$(M128_MODEL_FAULTS)" || { echo "m128 model check: no fault patches in tests/models"; exit 1; }
	@failed=0; caught=0; for fault in $(M128_MODEL_FAULTS); do \
	  copy=$(M128_MODEL_FAULT_DIR)/$$fault/fakeram_256x128.sv; log=$(M128_MODEL_FAULT_DIR)/$$fault/check.log; \
	  mkdir -p $$(dirname $$copy); \
	  patch -s -F 0 -r - -o - tb/models/fakeram_256x128.sv tests/models/fakeram_256x128_$$fault.patch > $$copy \
	    || { echo "m128 model check: $$fault does not apply"; exit 1; }; \
	  $(call m128_model_run,$$log,$$copy,1); \
	  case "$$verdict" in \
	    fail) caught=$$((caught + 1)); echo "m128 model check, fault $$fault: caught, $$(tail -1 $$log)";; \
	    pass) failed=1; echo "m128 model check, fault $$fault: survived ($$log)";; \
	    *) failed=1; echo "m128 model check, fault $$fault: $$verdict ($$log)";; \
	  esac; \
	done; \
	echo "m128 model check: $$caught of $(words $(M128_MODEL_FAULTS)) faults caught"; \
	exit $$failed
