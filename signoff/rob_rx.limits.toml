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
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.882352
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

# IR DROP
[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x64 = 1.5

# THROUGHPUT AND LATENCY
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
