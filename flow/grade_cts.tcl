source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] restitch.tcl]
source [file join [file dirname [info script]] slack_classes.tcl]

read_db $results/spares.odb
load_constraints
set block [ord::get_db_block]
set report $results/cts.rpt
close [open $report w]

# LVT FLOPS
# Flops are LVT by the architecture. Repair during placement can leave some at
# another threshold voltage, so each goes back to the LVT cell of the same
# size, which has the same footprint and pins.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDFH[x0-9]+_ASAP7_75t_)(R|SL)$} $name -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}L]
    incr swapped
  }
}
puts "cts: $swapped flops back to LVT"

# PORT BUFFERS
# Every port that switches gets a buffer of its own between the pin and the
# logic. Clock ports are left to the tree.
set start [clock milliseconds]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement
puts "cts: port buffers [elapsed $start] s"

# SRAM CLOCK GATES
# Each macro is clocked through a clock gate of its own, whose output drives
# only the macro. The gates come off the clock before the tree is built, so
# that the tree builder does not give the macros a tree of their own, and are
# hung on the register tree afterwards.
set macros {}
set sram_gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set driver ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
    error "cts: the clock pin of $name is not driven by a clock gate"
  }
  lappend macros $name
  dict set sram_gates $name $driver
  [$driver findITerm CLK] disconnect
}

# CLOCK TREES
# LVT buffers of x12 class and up keep the insertion delay of the large core
# tree under the specification's 350 ps. CTS_ARGS carries the options of the
# tree builder in use, among them a bound on skew, so that the builder does
# not spend skew on timing.
#
# No tree wire runs more than 70 um between two cells. The builder aims its
# slew at the register pins only, and without this bound the gated nets of the
# framers and the store, whose registers line the channel over 150 um, kept
# one buffer for 175 um of wire and their far ends reached 77 ps once routed.
# A bound of 60 um made the core tree 319 ps deep before derates and routing,
# too close to the 350 ps limit.
set start [clock milliseconds]
estimate_parasitics -placement
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -distance_between_buffers 70 {*}$cts_args
puts "cts: tree [elapsed $start] s"
report_cts -out_file $results/cts_tree.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_register_arrival core_clk slow]

# SRAM CLOCK TAPS
# Each macro gets a short buffer chain of its own, fed from an ungated tree
# buffer, that puts its clock pin about 50 ps ahead of the mean register at the
# slow corner. The early clock covers the macros' 55 ps of hold on every input
# in place of hold buffers, and gives the read path the same time back.
set sram_lead 50.0
set sram_target [expr {$core_mean - $sram_lead}]
set sram_buffer BUFx12f_ASAP7_75t_L

proc is_gated {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

proc location_um {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [is_gated $net]} {
    continue
  }
  set arrival [clock_arrival [get_pins [$inst getName]/Y] core_clk slow]
  if {$arrival eq ""} {
    continue
  }
  lappend taps [list $net $arrival {*}[location_um $output]]
}
puts "cts: [llength $taps] ungated core_clk buffers to tap"

# The tap is the latest ungated tree buffer within 90 um that is still early
# enough, counting 0.2 ps/um of wire and about 90 ps for the macro's clock gate and
# two buffers. The first of these stands at the tap, so that the tree net carries
# only a short stub, and drives the wire to the second beside the macro. Small
# buffers at the tap then take up what is left.
proc best_tap {taps target x y} {
  set best ""
  set best_arrival -1e9
  set nearest ""
  set nearest_distance 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set arrival [expr {$arrival + 0.2 * $distance}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $tap
    }
    if {$distance <= 90.0 && $arrival <= $target && $arrival > $best_arrival} {
      set best_arrival $arrival
      set best $tap
    }
  }
  return [expr {$best ne "" ? $best : $nearest}]
}

set start [clock milliseconds]
set sram_buffers [dict create]
# The wire to the macro can be 90 um long. A BUFx4f left its far end at
# 71 ps at the slow corner, over the clock-path limit, so the driver is as
# strong as the buffer at the macro.
set sram_driver BUFx12f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
foreach name $macros {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [location_um $pin] pin_x pin_y
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set channel_side [expr {$pin_x > $middle ? 1 : -1}]
  set buffer_x [expr {$pin_x + 3.0 * $channel_side}]

  # The gate stands beside the macro, next to the logic of its enable, with
  # the buffer that drives the macro's pin after it. The driver at the tap
  # takes the long wire. At the tap, the gate's enable wire ran up to 90 um and
  # missed setup by 95 ps before repair.
  set gate [dict get $sram_gates $name]
  lassign [best_tap $taps [expr {$sram_target - 90.0}] $buffer_x $pin_y] tap_net - tap_x tap_y
  [$gate findITerm CLK] connect $tap_net
  $gate setLocation [expr {round($buffer_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  set buffer [insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $name/clk] \
    -location [list $buffer_x $pin_y] -buffer_name sram_clock -net_name sram_clock]
  set driver [insert_buffer -buffer_cell $sram_driver -load_pins [get_pins [$gate getName]/CLK] \
    -location [list $tap_x $tap_y] -buffer_name sram_clock_driver -net_name sram_clock_driver]
  dict set sram_buffers $name [list [get_full_name $driver] [$gate getName] [get_full_name $buffer]]
}

set pad_buffer BUFx2_ASAP7_75t_L
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set padded 0
  dict for {name buffers} $sram_buffers {
    set arrival [clock_arrival [get_pins $name/clk] core_clk slow]
    if {$arrival >= $sram_target - 10.0} {
      continue
    }
    set first [lindex $buffers 0]
    set input [expr {[string match ICG* [[[$block findInst $first] getMaster] getName]] ? "CLK" : "A"}]
    lassign [[$block findInst $first] getLocation] x y
    set pad [insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins $first/$input] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_clock_pad -net_name sram_clock_pad]
    dict set sram_buffers $name [linsert $buffers 0 [get_full_name $pad]]
    incr padded
  }
  if {$padded == 0} {
    break
  }
}

estimate_parasitics -placement
set out [open $report a]
puts $out [format "core_clk mean register arrival at slow %.1f ps, SRAM target %.1f ps" $core_mean $sram_target]
foreach name [lsort $macros] {
  puts $out [format "%-28s slow %6.1f ps fast %6.1f ps" $name \
    [clock_arrival [get_pins $name/clk] core_clk slow] [clock_arrival [get_pins $name/clk] core_clk fast]]
}
close $out
set sram_chain [get_cells [concat {*}[dict values $sram_buffers]]]
set_dont_touch $sram_chain
set_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_chain -filter "direction == output"]]
puts "cts: SRAM taps [elapsed $start] s"

# CFG CLOCK DELAY
# cfg_clk is core_clk halved and phase aligned at the pins, and paths between
# the two are timed, so its small tree gets a delay chain at the root until its
# mean register arrival meets the core tree's. A chain buffer that would
# overshoot by more than half its delay is left out.
set start [clock milliseconds]
set cfg_port [$block findBTerm cfg_clk]
set port_box [$cfg_port getBBox]
set dbu [$block getDbUnitsPerMicron]
set chain_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set chain_y [expr {[$port_box yMin] / $dbu - 3.0}]
set cfg_buffers {}
set step 0.0
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set gap [expr {$core_mean - [mean_register_arrival cfg_clk slow]}]
  if {$gap < 0.5 * $step || $gap < 3.0} {
    break
  }
  set before $gap
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net cfg_clk \
    -location [list $chain_x $chain_y] -buffer_name cfg_clock_delay -net_name cfg_clock_delay]
  lappend cfg_buffers [get_full_name $buffer]
  estimate_parasitics -placement
  set step [expr {$before - ($core_mean - [mean_register_arrival cfg_clk slow])}]
}
set_dont_touch [get_cells $cfg_buffers]
set out [open $report a]
puts $out [format "cfg_clk delay chain of %d buffers, mean register arrival gap to core_clk %.1f ps at slow" \
  [llength $cfg_buffers] [expr {$core_mean - [mean_register_arrival cfg_clk slow]}]]
puts $out [format "mean register arrival at fast: core_clk %.1f ps, cfg_clk %.1f ps" \
  [mean_register_arrival core_clk fast] [mean_register_arrival cfg_clk fast]]
close $out
puts "cts: cfg_clk delay [elapsed $start] s"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival from here on.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clocks $report
report_slack $report "after the tree"
write_slack_classes $results/cts_tree_classes.tsv "after the tree" {slow fast}

# LEGALIZE
# The tree, the SRAM taps and the delay chain take their sites before repair.
detailed_placement
estimate_parasitics -placement

# SCAN CHAINS
set start [clock milliseconds]
restitch_scan_chains $results/scan_chains.rpt
puts "cts: scan chains [elapsed $start] s"

# TIMING REPAIR
# Setup is repaired first, at the slow corner, then hold at both corners
# without a margin. What routing and extraction change is mended once on the
# routed database. The flow SDC leaves scan_en free, so shift paths take hold
# repair too.
set start [clock milliseconds]
repair_design
puts "cts: repair_design [elapsed $start] s"

set start [clock milliseconds]
repair_timing -setup -setup_margin 10
puts "cts: setup repair [elapsed $start] s"

set start [clock milliseconds]
repair_timing -hold -hold_margin 0
puts "cts: hold repair [elapsed $start] s"

set start [clock milliseconds]
detailed_placement
check_placement
puts "cts: detailed placement [elapsed $start] s"

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# REPORTS
estimate_parasitics -placement
report_slack $report "after repair"
write_slack_classes $results/cts_classes.tsv "after repair" {slow fast}
report_trees $report
report_clocks $report
report_paths $results/cts_paths.rpt
report_cells $results/cts_cells.rpt

write_stage cts
