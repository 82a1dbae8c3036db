# rob_rx_m128: the derivative whose store holds its lines in 256x128 macros
# (release 1.5).
# Each bank group keeps its 512-bit lines in four fakeram_256x128 macros in
# place of two fakeram7_256x256, and its headers in one fakeram_256x64 as
# before: ten macros in all. Clocks, port budgets, outline and the throughput
# and latency goals are release 1.2's, at the 53.125 Gb/s lane rate.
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
period_ns = 0.941176               # lane rate / 50 = 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.882352               # core_clk / 2
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.204465               # lane rate / 64 at +200 ppm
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
# mode func, corner TT, from the start of the run to its end. The fixed
# allowance stands for what the kit's macro views leave out. The block's two
# figures, 4.0 mW for a 256x256 and 1.5 mW for a 256x64, are about 0.67 mW a
# macro and 0.052 mW a kbit, which gives 2.33 mW for a 256x128, rounded up.
# The store's allowance is then 21.72 mW, against release 1.2's 19.0.
[power]
workload = "test=workload"
mode = "func"
corner = "TT"
from_ns = 0.0
macro_mw.fakeram_256x128 = 2.34
macro_mw.fakeram_256x64 = 1.5

# The workload run lasts about 14,579 core cycles (13.7 us) at this clock, so
# no window may cut it short.
[[goal]]
figure = "workload_ns"
min = 13000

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
# The derivative takes release 1.2's place on the chip.
[[goal]]
figure = "die_area_um2"
max = 49762

# POWER AND AREA
# The port's receive stage keeps release 1.2's power envelope. Release 1.2
# (record R07) read 50.62 mW, with 8.01 mW of macro Liberty power for six
# macros. Four more macros clocked as often add about 4.7 mW there, and the
# larger allowance 2.7 mW, so the derivative starts near 58 mW and its
# standard cells may not grow. The cell area is release 1.2's 8,821.2 um2
# with room for spare cells as the 58G grade's, the lock-lost bits, the
# hold buffers of 40 more macro inputs and a new floorplan's repair.
[[goal]]
figure = "power_mw"
max = 59.0

[[goal]]
figure = "cell_area_um2"
max = 9200

# TIMING EXCEPTIONS
# No more exceptions than release 1.2 has (14, on 5,448 endpoints). A register
# added in a lane or register domain adds its scan enable pin under the scan
# enable's bound in shift, and the lock-lost bits add four; no exception may
# widen otherwise.
[[goal]]
figure = "exceptions"
max = 14

[[goal]]
figure = "excepted_endpoints"
max = 5500
