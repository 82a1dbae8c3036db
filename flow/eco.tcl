source [file join [file dirname [info script]] corners.tcl]

read_db $results/route.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock M4-M7
set report $results/eco.rpt
close [open $report w]

# TIMING OF THE ROUTED DATABASE
set start [clock milliseconds]
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/eco_routed.spef
read_spef $results/eco_routed.spef
puts "eco: extraction [elapsed $start] s"
report_slack $report "routed, extracted"
report_paths $results/eco_paths_routed.rpt

# HOLD REPAIR
# Each endpoint under the margin at either corner gets one delay buffer in
# front of its pin, placed at its register. The buffers go in one by one
# because repair_timing -hold added them far beyond the few endpoints that
# fail here, and resized hundreds of cells on routed nets.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The margin is 3 ps above the chip's 8 ps target, because the flow's single
# extraction read up to 2.4 ps more hold slack at the fast corner than
# sign-off did on the same routed layout.
set hold_margin 11.0
set setup_reserve 40.0 ;# a buffer and its wire at the slow corner, with room
set endpoints [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  dict set endpoints [get_full_name $pin] \
    [list $pin [get_property $pin slack_min] [get_property $pin slack_max]]
}

global_route -start_incremental
set buffers 0
set skipped {}
set out [open $report a]
puts $out "== hold buffers (margin $hold_margin ps)"
dict for {name timing} $endpoints {
  lassign $timing pin hold setup
  # An endpoint without the setup slack for a buffer is left and listed.
  if {$setup < $setup_reserve} {
    lappend skipped $name
    puts $out [format "%-60s hold %6.2f setup %7.1f  left, setup too short" $name $hold $setup]
    continue
  }
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
    -buffer_name hold_delay_$buffers -net_name hold_delay_$buffers
  incr buffers
  puts $out [format "%-60s hold %6.2f setup %7.1f" $name $hold $setup]
}
close $out
puts "eco: $buffers hold buffers, [llength $skipped] endpoints left"

# LEGALIZATION
# Every cell that the repair left as it was is held in place, so that only the
# new buffers move and no other routed net is disturbed.
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
puts "eco: [llength $changed] cells added or changed"

# INCREMENTAL ROUTE
# The global route takes the nets of the changed cells again. Their detailed
# wires are removed, since a pin has moved or joined another net, and the
# router then draws only these.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

set start [clock milliseconds]
detailed_route -output_drc $results/eco_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "eco: detailed route [elapsed $start] s"

set drc [open $results/eco_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
set out [open $report a]
puts $out "cells added or changed [llength $changed]"
puts $out "nets routed again [dict size $touched]"
puts $out "router violations $violations"
close $out

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The database is written before extraction, which drops the router's
# patches.
write_stage eco

# REPORTS
set start [clock milliseconds]
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/eco.spef
read_spef $results/eco.spef
puts "eco: extraction [elapsed $start] s"
report_slack $report "after hold repair, extracted"
report_trees $report
report_clocks $report
report_paths $results/eco_paths.rpt
report_cells $results/eco_cells.rpt

# GATE
# The database stands only if the routing is clean, setup still meets and
# every endpoint keeps the chip's 8 ps of hold slack at both corners.
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$violations > 0 || $setup < 0.0 || $hold < 8.0} {
  file delete $results/eco.odb $results/eco.def
  error [format "eco: router violations %d, setup %.1f ps, hold %.1f ps" $violations $setup $hold]
}
