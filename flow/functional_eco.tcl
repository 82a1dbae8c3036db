source [file join [file dirname [info script]] corners.tcl]

set start_db $::env(ECO_START)
set patch $::env(ECO_PATCH)

read_db $start_db
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set report $results/eco.rpt
close [open $report w]

set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]

# START STATE
# Master and place of every cell of the start, to tell afterwards which cells
# the change added, removed, resized or moved.
set start_cells [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

# PATCH COMMANDS
# The patch names cells and nets as the database does. Every net whose pins
# change is recorded, since its wires must be drawn again.
set touched [dict create]
set added {}
set removed {}

proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set touched [$net getName] 1
  }
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

proc eco_add_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  odb::dbNet_create $block $name
}

proc eco_add_cell {name master_name} {
  global block db added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: cell $name exists"
  }
  odb::dbInst_create $block $master $name
  lappend added $name
}

proc eco_connect {inst_name pin net_name} {
  set iterm [find_iterm $inst_name $pin]
  set net [find_net $net_name]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc eco_disconnect {inst_name pin} {
  set iterm [find_iterm $inst_name $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

# A new flop joins the clock net of a named flop of the start.
proc eco_clock {inst_name pin reference} {
  set net [[find_iterm $reference CLK] getNet]
  if {$net eq "NULL"} {
    error "eco: $reference has no clock net"
  }
  set iterm [find_iterm $inst_name $pin]
  $iterm connect $net
  touch $net
}

proc eco_remove_cell {name} {
  global removed
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  lappend removed $name
}

source $patch

# Nets that the change left without any pin go.
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "eco: [llength $added] cells added, [llength $removed] removed, $emptied nets emptied"

# FIRST PLACES
# A new cell starts at the mean place of the cells that it connects to, new
# cells being placed in the order of the patch so that a chain follows its
# placed end.
proc pin_center {iterm} {
  set inst [$iterm getInst]
  if {![$inst isPlaced]} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
foreach round {1 2 3} {
  foreach name $added {
    set inst [find_inst $name]
    if {[$inst isPlaced]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set center [pin_center $other]
        if {[llength $center]} {
          lappend xs [lindex $center 0]
          lappend ys [lindex $center 1]
        }
      }
    }
    if {[llength $xs] == 0 && $round < 3} {
      continue
    }
    if {[llength $xs] == 0} {
      error "eco: $name connects to no placed cell"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - 2 * $microns))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - 2 * $microns))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

# LEGALIZATION
# Every cell of the start is held, so only the new cells take legal sites.
proc legalize {} {
  global block start_cells
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt

# TIMING OF THE PATCH
# Hold is read on the global routes. Every endpoint under the margin whose
# worst hold path runs on a touched net gets one delay buffer in front of its
# pin, as in the hold stage before. Paths that the patch did not touch keep
# the hold of the start.
estimate_parasitics -global_routing
report_slack $report "patched, global routes"

set hold_margin 11.0
set setup_reserve 40.0 ;# a buffer and its wire at the slow corner, with room
set buffers 0
set out [open $report a]
puts $out "== hold buffers (margin $hold_margin ps)"
global_route -start_incremental
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  set on_patch 0
  foreach path_pin [[$path_end path] pins] {
    set net [get_nets -quiet -of_objects $path_pin]
    if {[llength $net] && [dict exists $touched [get_full_name $net]]} {
      set on_patch 1
      break
    }
  }
  if {!$on_patch} {
    continue
  }
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  set name [get_full_name $pin]
  if {$setup < $setup_reserve} {
    puts $out [format "%-60s hold %6.2f setup %7.1f  left, setup too short" $name $hold $setup]
    continue
  }
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
    -buffer_name eco_hold_$buffers -net_name eco_hold_$buffers
  incr buffers
  puts $out [format "%-60s hold %6.2f setup %7.1f" $name $hold $setup]
}
close $out
puts "eco: $buffers hold buffers"
if {$buffers > 0} {
  legalize
}
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt

# CHANGED CELLS
# Added, resized and moved cells are counted against the start, and every net
# on a changed cell is routed again.
set cells_added 0
set cells_resized 0
set cells_moved 0
set current [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  if {![dict exists $start_cells $name]} {
    incr cells_added
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    continue
  }
  lassign [dict get $start_cells $name] master x y
  lassign [$inst getLocation] now_x now_y
  if {$master ne [[$inst getMaster] getName]} {
    incr cells_resized
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  if {$x != $now_x || $y != $now_y} {
    incr cells_moved
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set cells_removed [expr {[dict size $start_cells] - ([dict size $current] - $cells_added)}]

# INCREMENTAL ROUTE
# The wires of every touched net are removed and drawn again from its new
# guides. No other net is given to the router.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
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
puts $out "cells added $cells_added"
puts $out "cells removed $cells_removed"
puts $out "cells resized $cells_resized"
puts $out "cells moved $cells_moved"
puts $out "hold buffers $buffers"
puts $out "nets routed again [dict size $touched]"
puts $out "router violations $violations"
close $out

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
report_slack $report "after the patch, extracted"
report_trees $report
report_paths $results/eco_paths.rpt
report_cells $results/eco_cells.rpt

# GATE
# The database stands only if the routing is clean, no start cell moved,
# setup meets and every endpoint keeps the chip's 8 ps of hold at both
# corners.
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$violations > 0 || $cells_moved > 0 || $setup < 0.0 || $hold < 8.0} {
  file delete $results/eco.odb $results/eco.def
  error [format "eco: router violations %d, cells moved %d, setup %.1f ps, hold %.1f ps" \
    $violations $cells_moved $setup $hold]
}
