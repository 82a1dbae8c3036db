source [file join [file dirname [info script]] corners.tcl]

read_db $::env(TIMING_DB)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set report $::env(TIMING_OUT)
close [open $report.new w]
report_slack $report.new "$flow_sdc, extracted"
report_paths $report.new

# GATE
# Setup meets and every endpoint keeps the chip's 8 ps of hold at both
# corners.
set out [open $report.new a]
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts $out [format "worst %s setup %.1f hold %.1f" $corner $setup $hold]
  if {$setup < 0.0 || $hold < 8.0} {
    close $out
    error [format "timing: %s at %s, setup %.1f ps, hold %.1f ps" $flow_sdc $corner $setup $hold]
  }
}
close $out
file rename -force $report.new $report
