source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] slack_classes.tcl]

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
write_slack_classes $results/eco_routed_classes.tsv "routed, extracted" {slow fast}
report_paths $results/eco_paths_routed.rpt

# HOLD REPAIR
# Each endpoint under the margin at either corner gets a delay buffer in front
# of its pin, at its register, and the changed nets are routed. Rounds repeat,
# up to four, while an endpoint is under the margin, since one buffer does not
# cover every miss. repair_timing -hold is not used on the routed database,
# because it resized cells on routed nets far beyond the failing endpoints.
#
# The margin is 10 ps of slack on top of the constraints' own 8 ps of hold
# uncertainty: 8 ps aimed at sign-off, and 2 ps for sign-off reading an
# endpoint worse than this stage does. Over release 1.2's 10,205 endpoints
# under 20 ps that gap had a 99th percentile of 1.55 ps and a maximum of
# 3.66 ps (record R08). Release 1.2 aimed at 8 ps here. A layout that has
# measured its own gap gives its margin in HOLD_MARGIN.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10.0}]
set setup_reserve 40.0 ;# a buffer and its wire at the slow corner, with room
set out [open $report a]
puts $out "== hold buffers (margin $hold_margin ps)"
close $out

proc endpoints_under {margin} {
  set endpoints [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    dict set endpoints [get_full_name $pin] \
      [list $pin [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  return $endpoints
}

# A port's buffer stands in for the port, so that the delay goes in front of
# it.
proc load_pin {pin} {
  if {[get_property $pin is_port]} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    return [get_pins [get_full_name [get_property $driver instance]]/A]
  }
  return $pin
}

set buffers 0
set skipped {}
set rounds 0
set violations 0
set touched_total 0
set changed_total 0
for {set round 1} {$round <= 4} {incr round} {
  set endpoints [endpoints_under $hold_margin]
  if {[dict size $endpoints] == 0} {
    break
  }
  set rounds $round
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  set inserted 0
  set out [open $report a]
  dict for {name timing} $endpoints {
    lassign $timing pin hold setup
    if {$name in $skipped} {
      continue
    }
    # An endpoint without the setup slack for a buffer is left and listed.
    if {$setup < $setup_reserve} {
      lappend skipped $name
      puts $out [format "round %d %-60s hold %6.2f setup %7.1f  left, setup too short" $round $name $hold $setup]
      continue
    }
    # The buffer stands at the pin it drives. A macro's origin lies far from
    # most of its pins, and a buffer there drove the whole edge's wire.
    set load [load_pin $pin]
    set load_inst [sta::sta_to_db_inst [$load instance]]
    lassign [[$load_inst findITerm [get_property $load lib_pin_name]] getAvgXY] found x y
    if {!$found} {
      lassign [$load_inst getLocation] x y
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load \
      -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
      -buffer_name hold_delay_$buffers -net_name hold_delay_$buffers
    incr buffers
    incr inserted
    puts $out [format "round %d %-60s hold %6.2f setup %7.1f" $round $name $hold $setup]
  }
  close $out
  puts "hold: round $round, $inserted buffers for [dict size $endpoints] endpoints"
  if {$inserted == 0} {
    global_route -end_incremental
    break
  }

  # LEGALIZATION
  # Every cell that the round left as it was is held in place, so that only
  # the new buffers move and no other routed net is disturbed.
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
  set start [clock milliseconds]
  detailed_route -output_drc $results/eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  puts "hold: round $round, [llength $changed] cells, [dict size $touched] nets routed again in [elapsed $start] s"
  incr changed_total [llength $changed]
  incr touched_total [dict size $touched]

  set drc [open $results/eco_drc.rpt]
  set violations [regexp -all {violation type} [read $drc]]
  close $drc
  if {$violations > 0} {
    break
  }

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/eco_round.spef
  read_spef $results/eco_round.spef
}
puts "hold: $buffers hold buffers in $rounds rounds, [llength $skipped] endpoints left"

set out [open $report a]
puts $out "hold rounds $rounds"
puts $out "hold buffers $buffers"
puts $out "endpoints left [llength $skipped]"
puts $out "cells added or changed $changed_total"
puts $out "nets routed again $touched_total"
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
write_slack_classes $results/eco_classes.tsv "after hold repair, extracted" {slow fast}
report_trees $report
report_clocks $report
report_paths $results/eco_paths.rpt
report_cells $results/eco_cells.rpt

# GATE
# The database stands only if the routing is clean, setup still meets, every
# endpoint keeps the stage's hold margin at both corners, and each macro's
# clock is still at least 30 ps ahead of the core registers at the slow corner,
# which the macros' 55 ps of input hold rests on.
set setup [worst_slack -max]
set hold [worst_slack -min]
set core_mean [mean_register_arrival core_clk slow]
set sram_lead 1e9
foreach inst [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
  set arrival [clock_arrival [get_pins [get_full_name $inst]/clk] core_clk slow]
  if {$arrival eq ""} {
    error "eco: no clock arrival at [get_full_name $inst]"
  }
  set sram_lead [expr {min($sram_lead, $core_mean - $arrival)}]
}
set out [open $report a]
puts $out [format "least SRAM clock lead at slow %.1f ps" $sram_lead]
close $out
if {$violations > 0 || $setup < 0.0 || $hold < $hold_margin || $sram_lead < 30.0} {
  file delete $results/eco.odb $results/eco.def
  error [format "eco: router violations %d, setup %.1f ps, hold %.1f ps, SRAM clock lead %.1f ps" \
    $violations $setup $hold $sram_lead]
}
