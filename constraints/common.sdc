# The mode file sets sdc_mode (func, shift or flow) before it sources this file.
# Times are in ps and loads in fF, the units of the kit's Liberty.

# CLOCKS
# A mode file may also set sdc_grade to choose a speed grade; without it the periods are those of
# the 53.125 Gb/s lane rate. The 58 Gb/s grade scales every functional period by 53.125 / 58 and
# keeps the port budgets below in ps.
if {![info exists sdc_grade]} {
  set sdc_grade 53g
}
if {$sdc_mode eq "shift"} {
  set core_period 5000.0
  set cfg_period  5000.0
  set rx_period   5000.0
} elseif {$sdc_grade eq "58g"} {
  # Rounded down to the fs, as every period of the grade.
  set core_period 862.068
  set cfg_period  1724.136
  # Lane clocks are timed at +200 ppm.
  set rx_period   1103.227
} elseif {$sdc_grade eq "53g"} {
  set core_period 941.176
  set cfg_period  1882.352
  # Lane clocks are timed at +200 ppm, the fastest that the lanes can run.
  set rx_period   1204.465
} else {
  error "common.sdc: unknown sdc_grade '$sdc_grade'"
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 28 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -setup 36 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -hold 8 [all_clocks]

# Every pin of every clock path is held to 70 ps at every corner. That is the 60 ps that sign-off
# allows at clock pins at typical, times 1.18, by which the routed tree's slew grew to the slow corner.
set_max_transition -clock_path 70 [all_clocks]

# TEST MODE
# scan_en is held by case analysis in the functional mode alone. The flow leaves it free so that repair
# sees shift and functional paths together. The shift mode leaves it free so that scan_en itself is
# timed at the shift period, with its budget, into every scan flop and clock gate that it drives, for
# setup and hold. With its test pin held at 1, a clock gate would pass no edge in the open timer, and
# the registers behind it would go untimed.
if {$sdc_mode eq "func"} {
  # Functional mode: scan flops take D and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so they take twice the derate of the standard cells. Their
# setup and hold checks grow by 10% too, both early and late, so their 50 ps hold counts as 55 ps.
set macro_cells [get_lib_cells {*/fakeram*}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
set_timing_derate -cell_check -early 1.10 $macro_cells
set_timing_derate -cell_check -late 1.10 $macro_cells

# Port delays count from the mean clock arrival at the port registers once the tree is built.
source /opt/signoff/sdc.tcl

# PORT BUDGETS
# Functional ports have budgets in func only, and scan ports in shift only. The flow times both
# kinds, with the scan ports at no outside delay, which is stricter than the shift budget.
# The scan stitching reads the chain table below, so a change here moves the chains too.
set scan_chains {
  rx_clk0  {0 1}
  rx_clk1  {2 3}
  rx_clk2  {4 5}
  rx_clk3  {6 7}
  cfg_clk  {8}
  core_clk {9 10 11 12 13 14 15 16 17 18 19}
}

if {$sdc_mode ne "shift"} {
  # Lane ports
  foreach lane {0 1 2 3} {
    set lane_clock [at_mean_arrival rx_clk$lane]
    set_input_delay {*}$lane_clock -max 420 [get_ports rx_data$lane*]
    set_input_delay {*}$lane_clock -min 0 [get_ports rx_data$lane*]
  }

  # Core ports
  set core_clock [at_mean_arrival core_clk]
  set_input_delay {*}$core_clock -max 470 [get_ports out_ready]
  set_input_delay {*}$core_clock -min 0 [get_ports out_ready]
  set_output_delay {*}$core_clock -max 470 [get_ports {out_valid out_data*}]
  set_output_delay {*}$core_clock -min 0 [get_ports {out_valid out_data*}]

  # Register ports
  set cfg_clock [at_mean_arrival cfg_clk]
  set_input_delay {*}$cfg_clock -max 850 [get_ports s_axi_* -filter "direction == input"]
  set_input_delay {*}$cfg_clock -min 0 [get_ports s_axi_* -filter "direction == input"]
  set_output_delay {*}$cfg_clock -max 850 [get_ports s_axi_* -filter "direction == output"]
  set_output_delay {*}$cfg_clock -min 0 [get_ports s_axi_* -filter "direction == output"]
}

if {$sdc_mode ne "func"} {
  # Scan ports. Each chain lies in one clock domain, and chain N runs from scan_in[N] to scan_out[N].
  set scan_outside [expr {$sdc_mode eq "shift" ? 1500 : 0}]
  dict for {clock chains} $scan_chains {
    set chain_clock [at_mean_arrival $clock]
    foreach chain $chains {
      set_input_delay {*}$chain_clock -max $scan_outside [get_ports "scan_in\[$chain\]"]
      set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
      set_output_delay {*}$chain_clock -max $scan_outside [get_ports "scan_out\[$chain\]"]
      set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
    }
  }

  # scan_en is timed from core_clk alone. Its paths into cfg_clk are ordinary synchronous paths. Its
  # paths into the lane domains fall under the core to lane bounds below in the flow, and are timed
  # like its other paths in shift (Crossings).
  set enable_clock [at_mean_arrival core_clk]
  set_input_delay {*}$enable_clock -max $scan_outside [get_ports scan_en]
  set_input_delay {*}$enable_clock -min 0 [get_ports scan_en]
  if {$sdc_mode eq "flow" && $sdc_grade eq "58g"} {
    # The grade's flow times scan_en at the shift period, the only one at which it changes: its
    # 1.5 ns budget and a 5 ns bound. The shift mode times it at that period too, and func holds
    # it at 0. Timed at the functional period it was the tree stage's worst path (-151.0 ps on
    # 3,306 pins, record R08), and repair buffered and sized it for a bound that no mode applies. Hold stays as before, so
    # that repair still sees the hold of the paths into the core and register domains.
    set_input_delay {*}$enable_clock -max 1500 [get_ports scan_en]
    set_max_delay 5000 -from [get_ports scan_en]
  }
}

# IDLE PORTS
# A port without a budget in the mode is idle there: nothing outside drives or samples it. It gets a
# zero delay against its own clock, so that every port stays constrained, and a bound that replaces
# its setup check.
if {$sdc_mode eq "func"} {
  dict for {clock chains} $scan_chains {
    foreach chain $chains {
      set_input_delay 0 -clock $clock [get_ports "scan_in\[$chain\]"]
      set_output_delay 0 -clock $clock [get_ports "scan_out\[$chain\]"]
    }
  }
  set idle_inputs [get_ports scan_in*]
  set idle_outputs [get_ports scan_out*]
} elseif {$sdc_mode eq "shift"} {
  foreach lane {0 1 2 3} {
    set_input_delay 0 -clock rx_clk$lane [get_ports rx_data$lane*]
  }
  set_input_delay 0 -clock core_clk [get_ports out_ready]
  set_output_delay 0 -clock core_clk [get_ports {out_valid out_data*}]
  set_input_delay 0 -clock cfg_clk [get_ports s_axi_* -filter "direction == input"]
  set_output_delay 0 -clock cfg_clk [get_ports s_axi_* -filter "direction == output"]
  set idle_inputs [get_ports {rx_data* out_ready s_axi_*} -filter "direction == input"]
  set idle_outputs [get_ports {out_valid out_data* s_axi_*} -filter "direction == output"]
}

if {$sdc_mode ne "flow"} {
  # Idle inputs: the bound is the longest that the specification allows.
  set_max_delay 600 -ignore_clock_latency -from $idle_inputs
  # Idle inputs: nothing outside changes them relative to the clock, so there is no hold to check.
  set_false_path -hold -from $idle_inputs
  # Idle outputs: the bound is the longest that the specification allows.
  set_max_delay 600 -ignore_clock_latency -to $idle_outputs
  # Idle outputs: nothing outside samples them, so there is no hold to check.
  set_false_path -hold -to $idle_outputs
}

# CROSSINGS
# In shift the tester drives all six clock pins from one shift clock, in phase at the pins (rob_rx
# integration notes, Scan), and scan_en is timed from core_clk into the lane domains as into the core
# domain, setup and hold. The core to lane bounds then start at the core_clk registers, the only
# other core_clk startpoints that reach a lane domain. In the other modes they start at the clock.
if {$sdc_mode eq "shift"} {
  set core_starts [all_registers -clock core_clk]
} else {
  set core_starts [get_clocks core_clk]
}
foreach lane {0 1 2 3} {
  # Lane to core: the Gray write pointer, the lock flag and the restart handshake pass two-flop
  # synchronizers, and the buffer words are read only once the synchronized pointer covers them.
  # The bound keeps the pointer bits and the words within one core period of each other.
  set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # Lane to core: no hold relation exists between asynchronous clocks.
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]

  # Core to lane: the restart request and hold flags pass two-flop synchronizers, and in the flow
  # scan_en reaches the lane scan flops and clock gates.
  set_max_delay 600 -ignore_clock_latency -from $core_starts -to [get_clocks rx_clk$lane]
  # Core to lane: no hold relation exists between asynchronous clocks.
  set_false_path -hold -from $core_starts -to [get_clocks rx_clk$lane]

  # Lane to registers: the lock flag passes a two-flop synchronizer in cfg_clk.
  set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks cfg_clk]
  # Lane to registers: no hold relation exists between asynchronous clocks.
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks cfg_clk]
}

# RESETS
# The reset pins are asynchronous, and each enters a three-flop synchronizer in its own domain.
# The zero input delay only names that domain, and the bound below replaces its setup check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay 0 -clock rx_clk$lane [get_ports rx_rst_n$lane]
}

set reset_ports [get_ports {core_rst_n cfg_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
# Reset pins: the bound keeps the path to the first synchronizer stage well inside every period.
set_max_delay 600 -ignore_clock_latency -from $reset_ports
# Reset pins: an asynchronous input has no hold relation to the clock that samples it.
set_false_path -hold -from $reset_ports
