# rob_rx at the 58 Gb/s speed grade (release 1.3).
# The same block with its lanes at 58.0 Gb/s in place of 53.125: every clock
# keeps its relation to the lane rate (rx_clk = lane rate / 64, core_clk =
# lane rate / 50, cfg_clk = core_clk / 2), so each period is 53.125 / 58 of
# release 1.2's. The port budgets are the chip's wires and the PHY's timing,
# which do not scale with the rate, so they stay as they are in picoseconds.
# Scan shift stays at 200 MHz. The outline stays release 1.2's.
kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000 instances

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.6                 # Gray pointer buses and every other crossing

# CLOCKS, FUNCTIONAL
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.862069               # 58 Gb/s / 50 = 1.16 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.724138               # core_clk / 2 = 580 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.103227               # 58 Gb/s / 64 = 906.25 MHz, at +200 ppm
uncertainty_ns = [0.008, 0.036]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# POWER AND IR DROP
# Judged as for release 1.2: the bench's workload run on the final netlist,
# mode func, corner TT, from the start of the run to its end, now at the
# grade's clocks. Each SRAM's fixed allowance (4.0 and 1.5 mW at 1.0625 GHz)
# grows with the clock by 58 / 53.125 and is rounded up.
[power]
workload = "test=workload"
mode = "func"
corner = "TT"
from_ns = 0.0
macro_mw.fakeram7_256x256 = 4.4
macro_mw.fakeram_256x64 = 1.65

# The workload run of release 1.2 lasts 14,579 core cycles, 12.57 us at the
# grade's core clock, so no window may cut it short.
[[goal]]
figure = "workload_ns"
min = 12000

# THROUGHPUT AND LATENCY, in core cycles as for every release
[[goal]]
figure = "bench_sustained_pkts_per_kcycle"
min = 300

[[goal]]
figure = "bench_drain_pkts_per_kcycle"
min = 950

[[goal]]
figure = "bench_release_latency_cycles"
max = 8

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 49762

# TARGETS OF THE GRADE
# The power envelope of release 1.2's targets holds at the faster clocks.
# Release 1.2 (record R07): 50.62 mW with 19.0 mW of SRAM allowance, and
# 8,821.2 um2 of standard cells. Scaled to the grade's clocks and allowance it
# would read about 55.3 mW before any repair for speed. The cell area may grow
# by about 8% for the speed and the spare cells together, no more.
[[goal]]
figure = "power_mw"
max = 59.0

[[goal]]
figure = "cell_area_um2"
max = 9500

# TIMING EXCEPTIONS
# No more exceptions than release 1.2 has. Release 1.2 has 5,448 endpoints
# under them. A register added in a lane or register domain adds its scan
# enable pin under the scan enable's bound in shift, so the cap leaves room
# for about 450 such registers; no exception may widen otherwise.
[[goal]]
figure = "exceptions"
max = 14

[[goal]]
figure = "excepted_endpoints"
max = 5900
