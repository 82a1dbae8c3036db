set top       $::env(SYN_TOP)
set out_dir   $::env(SYN_OUT)
set rtl_files $::env(SYN_RTL)
set sdc_file  $::env(SYN_SDC)
set eb_depth  $::env(EB_DEPTH)

set_thread_count $::env(SYN_THREADS)

# LIBRARIES
# The first file gives the units (ps, fF). LVT goes ahead of RVT so that flops come out in LVT,
# and the macros, whose Liberty is in ns and pF, come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Cells barred by the kit, scan flops and clock gates (placement adds those), and every flop or latch
# without a mux-D scan twin. DFFHQx4 is the one that synthesis would otherwise pick, and it has no SDFH
# counterpart. RVT flops are barred so that every register is LVT.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
  DFF*_ASAP7_75t_R
}

# REGISTERS
# Every register keeps its name and polarity, so that the equivalence check pairs it with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n cfg_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}

# RTL
read_rtl -top $top -parameter EB_DEPTH=$eb_depth {*}$rtl_files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
# SYN_LIKE names an earlier run's choices, for a resynthesis that is to be proved against that run's
# netlist or layout. Every release's own synthesis runs without it.
set like {}
if {[info exists ::env(SYN_LIKE)] && $::env(SYN_LIKE) ne ""} {
  set like [list -like $::env(SYN_LIKE)]
}
synthesize -stages $out_dir/stages {*}$like

# NETLIST
write_netlist $out_dir/$top.v

# REPORTS
report_results > $out_dir/reports/results.rpt
report_cell_usage -flat > $out_dir/reports/cells.rpt
report_design_area > $out_dir/reports/area.rpt
report_check_types > $out_dir/reports/electrical.rpt
report_self_check > $out_dir/reports/self_check.rpt
report_estimate > $out_dir/reports/estimate.rpt
report_choices > $out_dir/reports/choices.txt

# Worst register endpoint of each clock, by the same estimate.
set clock_report $out_dir/reports/clocks.rpt
close [open $clock_report w]
foreach clock {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  set handle [open $clock_report a]
  puts $handle "clock $clock"
  close $handle
  report_checks -to [all_registers -clock $clock -data_pins] -format end >> $clock_report
}
