source [file join [file dirname [info script]] corners.tcl]

# The spliced DEF is the final layout. The database is read from it for the
# checks, the netlist and the reports.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $results/final.def
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set report $results/final.rpt
close [open $report w]

# CHECKS
# No cell moves in this stage, so placement is checked as it stands, with the
# fill of release 1.3.
check_placement
set antennas [check_antennas -report_file $results/final_antennas.rpt]
if {$antennas > 0} {
  error "metal finish: $antennas antenna violations, see final_antennas.rpt"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power grid: parts of $net are cut off"
  }
}
set start [clock milliseconds]
drt::check_drc -output_file $results/final_drc.rpt
set drc [open $results/final_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
puts "metal finish: rule check [elapsed $start] s"

write_db $results/final.odb
write_verilog $results/final.v

# REPORTS
set start [clock milliseconds]
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/final.spef
read_spef $results/final.spef
puts "metal finish: extraction [elapsed $start] s"

set out [open $report a]
puts $out "antenna violations $antennas"
puts $out "router rule violations $violations"
close $out
report_slack $report "final, extracted"
report_trees $report
report_clocks $report
report_paths $results/final_paths.rpt
report_cells $results/final_cells.rpt
