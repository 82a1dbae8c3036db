source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] slack_classes.tcl]

read_db $results/cts.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set report $results/grt.rpt
close [open $report w]

# SRAM CLOCK CHAINS
# The gates and buffers in front of each macro, and the wires between them,
# stay as the tree stage built them. Repair would otherwise put small buffers
# on the long wire and make the macro's clock late.
set sram_chain [get_cells -quiet {sram_clock* u_store.*.u_gate*.u_icg}]
if {[llength $sram_chain] == 0} {
  error "grt: no SRAM clock chain found"
}
set_dont_touch $sram_chain
set_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_chain -filter "direction == output"]]

# ROUTING LAYERS
# Clock nets start on M4, as the tree was estimated on the upper layers. Every
# layer keeps a quarter of its tracks back for detailed routing.
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
set start [clock milliseconds]
global_route -congestion_report_file $results/grt_congestion.rpt -verbose
puts "grt: global route [elapsed $start] s"

estimate_parasitics -global_routing
report_slack $report "global route"
report_paths $results/grt_paths_first.rpt

# TIMING REPAIR
# Setup is repaired on the routed estimates, then the changed nets are
# legalized and routed. Hold waits for the routed and extracted database.
# A rerouted net can come out longer than its estimate (logic that the placer
# put in the rows between two macros reaches back to the channel), so the
# round is repeated while setup still fails, up to three times.
set start [clock milliseconds]
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
  set setup [worst_slack -max]
  puts [format "grt: repair round %d, worst setup %.1f ps" $round $setup]
  if {$setup >= 0.0} {
    break
  }
}
puts "grt: repair [elapsed $start] s"

check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# REPORTS
estimate_parasitics -global_routing
report_slack $report "after repair"
write_slack_classes $results/grt_classes.tsv "global route, after repair" {slow fast}
report_clocks $report
report_paths $results/grt_paths.rpt
report_cells $results/grt_cells.rpt

# GATE
# Detailed routing starts only from a global route without overflow (the
# router stops above on overflow) that is nearly met: setup within 3 % of the
# core period (941 ps) and hold within 20 ps, two buffers of the hold stage
# after routing. No database is written otherwise.
set setup_floor -28.2
set hold_floor -20.0
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < $setup_floor || $hold < $hold_floor} {
  error [format "grt: global route misses timing (setup %.1f ps, hold %.1f ps)" $setup $hold]
}

write_stage grt
