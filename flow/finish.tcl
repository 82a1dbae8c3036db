source [file join [file dirname [info script]] corners.tcl]

read_db $results/eco.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set report $results/final.rpt
close [open $report w]

# ANTENNAS
# The kit's LEF has no antenna rules, so any finding here is a fault of the
# flow rather than a ratio to repair.
set antennas [check_antennas -report_file $results/final_antennas.rpt]
if {$antennas > 0} {
  error "finish: $antennas antenna violations, see final_antennas.rpt"
}

# FILL
# Decap and filler cells close every gap in the rows, each of the threshold
# voltage of its neighbours. The wide decaps come first, because fillers alone
# (one and two sites) took over 400,000 instances. Their M1 lies inside their
# own outline, and the rule check below reads them with the wires.
set start [clock milliseconds]
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
  DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power grid: parts of $net are cut off"
  }
}
puts "finish: fill [elapsed $start] s"

# ROUTING CHECK
# The count goes into the report. Sign-off runs the router's checker again and
# judges it.
set start [clock milliseconds]
drt::check_drc -output_file $results/final_drc.rpt
set drc [open $results/final_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
puts "finish: rule check [elapsed $start] s"

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage final
write_verilog $results/final.v

# REPORTS
set start [clock milliseconds]
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/final.spef
read_spef $results/final.spef
puts "finish: extraction [elapsed $start] s"

set out [open $report a]
puts $out "antenna violations $antennas"
puts $out "router rule violations $violations"
close $out
report_slack $report "final, extracted"
report_trees $report
report_clocks $report
report_paths $results/final_paths.rpt
report_cells $results/final_cells.rpt
