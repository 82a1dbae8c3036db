source [file join [file dirname [info script]] corners.tcl]

read_db $results/grt.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock M4-M7
set report $results/route.rpt
close [open $report w]

# DETAILED ROUTE
# Signals stay on M2 to M7. M8 and M9 carry only the power grid.
set start [clock milliseconds]
detailed_route -output_drc $results/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "route: detailed route [elapsed $start] s"

set drc [open $results/route_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
set out [open $report a]
puts $out "router violations $violations"
close $out

# The database is written before extraction, which drops the router's
# patches.
write_stage route

# REPORTS
set start [clock milliseconds]
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/route.spef
read_spef $results/route.spef
puts "route: extraction [elapsed $start] s"
report_slack $report "after detailed route, extracted"
report_trees $report
report_clocks $report
report_paths $results/route_paths.rpt
