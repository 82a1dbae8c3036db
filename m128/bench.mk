# BENCH AT RELEASE 1.2'S CLOCKS
# The derivative runs release 1.4's bench chain at release 1.2's core period,
# where the grade's patch scales the lane period, the lane reset, the restart
# lead, the deskew bound and every time-out back to the written figures of
# release 1.2's bench. m128-bench-clock shows that figure by figure for every
# run of the bench list and the saturation run. Both benches stop as soon as
# a run's settings are made, and a bound module prints what the bench derived.
# A period or the scale off by more than rounding (1e-12 of its value), any
# other time off by more than 1 fs, or any count that differs fails the target.
# M128_CHAIN_PERIOD_NS runs the chain at another period, where it must fail.
M128_BENCH_DIR        := build/m128/bench_clock
M128_BENCH_PERIOD_NS  := $(shell $(PYTHON) -c "import json; print(json.load(open('m128/design.json'))['clocks'][0]['period_ns'])")
M128_CHAIN_PERIOD_NS  ?= $(M128_BENCH_PERIOD_NS)
M128_BENCH_JOBS       ?= 4
M128_BENCH_MACROS     := tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv
M128_BENCH_FIGURE_DIR := $(M128_BENCH_DIR)/figures
M128_BENCH_FIGURE_SIM  = $(SIM_RUN) $(SIM_SEED) 1 $(SIM_FILES) $(M128_BENCH_FIGURE_DIR)/cells/cells.f $(M128_BENCH_MACROS)

.PHONY: m128-bench-clock
m128-bench-clock: sim-tool $(LP_SRC)/applied $(METAL_SRC)/applied m128/bench_figures.sv scripts/bench_figures.py \
  scripts/run_bench_list.py
	rm -rf $(M128_BENCH_FIGURE_DIR)
	mkdir -p $(M128_BENCH_FIGURE_DIR)/release_1.2 $(M128_BENCH_FIGURE_DIR)/release_1.4
	$(PYTHON) scripts/sim_cells.py --kit $(CELL_KIT) --out $(M128_BENCH_FIGURE_DIR)/cells \
	  --macro fakeram7_256x256 --macro fakeram_256x64
	$(PYTHON) scripts/run_bench_list.py --design m128/design.json --plusargs +test=saturation \
	  --period-ns $(M128_BENCH_PERIOD_NS) --jobs $(M128_BENCH_JOBS) --wall 300 --closing "bench figures done" \
	  --logs $(M128_BENCH_FIGURE_DIR)/release_1.2 --summary $(M128_BENCH_FIGURE_DIR)/release_1.2.txt -- \
	  $(M128_BENCH_FIGURE_SIM) $(LP_RTL) $(LP_SRC)/tb/rob_rx_tb.sv m128/bench_figures.sv $(SIM_TOP) rob_rx_tb
	$(PYTHON) scripts/run_bench_list.py --design m128/design.json --plusargs +test=saturation \
	  --period-ns $(M128_CHAIN_PERIOD_NS) --jobs $(M128_BENCH_JOBS) --wall 300 --closing "bench figures done" \
	  --logs $(M128_BENCH_FIGURE_DIR)/release_1.4 --summary $(M128_BENCH_FIGURE_DIR)/release_1.4.txt -- \
	  $(M128_BENCH_FIGURE_SIM) $(SIM_DEFINE) BENCH_SCALED $(METAL_RTL) $(METAL_SRC)/tb/rob_rx_tb.sv m128/bench_figures.sv \
	  $(SIM_TOP) rob_rx_tb
	$(PYTHON) scripts/bench_figures.py \
	  --reference-source $(LP_SRC)/tb/rob_rx_tb.sv --reference-logs $(M128_BENCH_FIGURE_DIR)/release_1.2 \
	  --reference-title "release 1.2, $(M128_BENCH_PERIOD_NS) ns" \
	  --source $(METAL_SRC)/tb/rob_rx_tb.sv --logs $(M128_BENCH_FIGURE_DIR)/release_1.4 \
	  --title "release 1.4 chain, $(M128_CHAIN_PERIOD_NS) ns" --out $(M128_BENCH_FIGURE_DIR)/figures.txt

# RELEASE 1.4'S RTL AT THE DERIVATIVE'S CLOCK
# Every run of the bench list, the saturation run and the two directed
# benches on release 1.4's patched copy, at release 1.2's core period. They
# run in Verilator, two-state as sign-off runs the bench, because the four-state
# simulator fails the RTL's assertions in the first two core cycles, while the
# reset behind their disable condition is still unknown. A run passes on exit 0
# with BENCH PASS as its last line and no failure line. The clock gate cell
# comes from the kit's models.
M128_BENCH_BASE_DIR   := $(M128_BENCH_DIR)/base
M128_BENCH_BUILD_JOBS ?= 4
M128_BENCH_VERILATOR  := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
  --x-initial unique --x-assign unique --prefix Vbench -o bench
M128_BENCH_GATE_CELL  := $(wildcard $(CELL_KIT)/asap7sc7p5t_SEQ_RVT_*.v)

# $(call m128_bench_verilate,FOLDER,TOP,SOURCES,FILES)
define m128_bench_verilate
$(1)/obj/bench: $(3) $(filter-out $(LP_RTL) $(METAL_RTL),$(4))
	rm -rf $(1)
	mkdir -p $(1)
	$(M128_BENCH_VERILATOR) --Mdir $(1)/obj --top-module $(2) $(M128_BENCH_GATE_CELL) $(4) > $(1)/verilate.log 2>&1 \
	  || { tail -20 $(1)/verilate.log; exit 1; }
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(M128_BENCH_BUILD_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

$(eval $(call m128_bench_verilate,$(M128_BENCH_BASE_DIR)/rob_rx_tb,rob_rx_tb,$(METAL_SRC)/applied,\
  $(METAL_RTL) $(M128_BENCH_MACROS) $(METAL_SRC)/tb/rob_rx_tb.sv))
$(eval $(call m128_bench_verilate,$(M128_BENCH_BASE_DIR)/window_bitmap_tb,window_bitmap_tb,$(METAL_SRC)/applied,\
  $(METAL_RTL) $(M128_BENCH_MACROS) tb/window_bitmap_tb.sv))
$(eval $(call m128_bench_verilate,$(M128_BENCH_BASE_DIR)/lock_lost_tb,lock_lost_tb,$(METAL_SRC)/applied,\
  $(METAL_RTL) $(M128_BENCH_MACROS) eco/metal/lock_lost_tb.sv))

M128_BENCH_TOPS := rob_rx_tb window_bitmap_tb lock_lost_tb
M128_BENCH_LIST  = $(PYTHON) scripts/run_bench_list.py --period-ns $(M128_BENCH_PERIOD_NS) --jobs $(M128_BENCH_JOBS)

.PHONY: m128-base-runs
m128-base-runs: $(foreach bench,$(M128_BENCH_TOPS),$(M128_BENCH_BASE_DIR)/$(bench)/obj/bench) scripts/run_bench_list.py
	rm -rf $(M128_BENCH_BASE_DIR)/logs
	mkdir -p $(addprefix $(M128_BENCH_BASE_DIR)/logs/,$(M128_BENCH_TOPS))
	status=0; \
	$(M128_BENCH_LIST) --design m128/design.json --plusargs +test=saturation --logs $(M128_BENCH_BASE_DIR)/logs/rob_rx_tb \
	  --summary $(M128_BENCH_BASE_DIR)/logs/rob_rx_tb.txt -- $(M128_BENCH_BASE_DIR)/rob_rx_tb/obj/bench +verilator+seed+1 \
	  || status=1; \
	for bench in window_bitmap_tb lock_lost_tb; do \
	  $(M128_BENCH_LIST) --plusargs "" --logs $(M128_BENCH_BASE_DIR)/logs/$$bench --summary $(M128_BENCH_BASE_DIR)/logs/$$bench.txt \
	    -- $(M128_BENCH_BASE_DIR)/$$bench/obj/bench +verilator+seed+1 || status=1; \
	done; \
	exit $$status

# LOGS AGAINST RELEASE 1.2'S BENCH
# Release 1.2's bench on its own RTL at its own period, beside the runs above.
# The chain's LOCK_LOST checks and the window sweep add register accesses and
# traffic to the registers, overflow, window and resets runs, so only their
# clock settings and deskew bounds are compared. Every other run's log must
# equal release 1.2's line for line.
M128_BENCH_REFERENCE_DIR := $(M128_BENCH_DIR)/reference
M128_BENCH_SAME_RUNS     := workload handoff tolerance errors cases backpressure store restart saturation

$(eval $(call m128_bench_verilate,$(M128_BENCH_REFERENCE_DIR)/rob_rx_tb,rob_rx_tb,$(LP_SRC)/applied,\
  $(LP_RTL) $(M128_BENCH_MACROS) $(LP_SRC)/tb/rob_rx_tb.sv))

.PHONY: m128-bench-logs
m128-bench-logs: m128-base-runs $(M128_BENCH_REFERENCE_DIR)/rob_rx_tb/obj/bench scripts/compare_bench_logs.py
	rm -rf $(M128_BENCH_REFERENCE_DIR)/logs
	mkdir -p $(M128_BENCH_REFERENCE_DIR)/logs
	$(M128_BENCH_LIST) --design lp/design.json --plusargs +test=saturation --logs $(M128_BENCH_REFERENCE_DIR)/logs \
	  --summary $(M128_BENCH_REFERENCE_DIR)/logs.txt -- $(M128_BENCH_REFERENCE_DIR)/rob_rx_tb/obj/bench +verilator+seed+1
	$(PYTHON) scripts/compare_bench_logs.py --reference $(M128_BENCH_REFERENCE_DIR)/logs \
	  --logs $(M128_BENCH_BASE_DIR)/logs/rob_rx_tb --same $(M128_BENCH_SAME_RUNS)
