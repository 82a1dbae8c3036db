# SETTINGS
set platform $::env(PLATFORM_DIR)
set results $::env(PNR_DIR)
set flow_sdc $::env(PNR_SDC)
set top rob_rx
set_thread_count $::env(PNR_THREADS)

# CORNERS
# The stages after placement time setup at the slow corner and hold at both.
# A session for one corner alone (the hand-off views) names it in PNR_CORNERS.
# The macros have a typical view only, which every corner reads under the
# SDC's macro derates.
set corner_tags {slow SS typical TT fast FF}
set corners [expr {[info exists ::env(PNR_CORNERS)] ? $::env(PNR_CORNERS) : {slow fast}}]
define_corners {*}$corners

set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

set rcx_rules $platform/rcx_patterns.rules
set signal_layers M2-M7

# The same constraints, wire values and barred cells as the placement stages,
# for a session with several corners.
proc load_constraints {} {
  global platform flow_sdc signal_layers
  read_sdc $flow_sdc
  source $platform/setRC.tcl

  # The kit gives M8 and M9 no resistance. These are the extraction rules'.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # The platform's clock wire value (51 ohm/um) is an average over all
  # layers. The tree's long wires run on M5 and above, at about 19 ohm/um.
  set_wire_rc -clock -layer M5

  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* DHL* DLL*}]

  # Flops stay LVT, as synthesis and the scan swap made them. Repair would
  # otherwise trade them to RVT for leakage.
  set_dont_use [get_lib_cells {SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}]
  set_routing_layers -signal $signal_layers
}

proc write_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

proc elapsed {start} {
  return [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# CLOCK ARRIVALS
# Rising-edge arrival of a clock at a pin, midway between early and late, at
# one corner. Empty where the clock does not reach the pin.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock arrivals at a clock's registers at one corner. Macros and clock gates
# are not registers of the tree here.
proc register_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} {
      continue
    }
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register of $clock has a clock arrival at $corner"
  }
  return $arrivals
}

proc mean_register_arrival {clock corner} {
  set arrivals [register_arrivals $clock $corner]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Insertion delay and skew of every tree at every corner, with each arrival
# midway between early and late, and the SRAM clock pins against the core
# registers' mean.
proc report_trees {file} {
  global corners
  set out [open $file a]
  puts $out "== clock trees (register arrivals, ps)"
  puts $out [format "%-9s %-7s %6s %7s %7s %7s %6s" clock corner sinks min mean max skew]
  foreach clock [lsort [lmap clk [all_clocks] {get_name $clk}]] {
    foreach corner $corners {
      set arrivals [register_arrivals $clock $corner]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $out [format "%-9s %-7s %6d %7.1f %7.1f %7.1f %6.1f" $clock $corner \
        [llength $arrivals] $low $mean $high [expr {$high - $low}]]
    }
  }
  foreach corner $corners {
    set mean [mean_register_arrival core_clk $corner]
    foreach inst [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
      set pin [get_pins [get_full_name $inst]/clk]
      puts $out [format "SRAM %-26s %-7s %7.1f, %5.1f ahead of the core mean" [get_full_name $inst] $corner \
        [clock_arrival $pin core_clk $corner] [expr {$mean - [clock_arrival $pin core_clk $corner]}]]
    }
  }
  close $out
}

# REPORTS
# Worst setup and hold slack of every clock group at each corner.
proc report_slack {file title} {
  global corners
  set out [open $file a]
  puts $out "== $title"
  close $out
  foreach corner $corners {
    foreach {delay check} {max setup min hold} {
      set out [open $file a]
      puts $out "-- $check at $corner"
      close $out
      report_checks -path_delay $delay -corner $corner -format slack_only >> $file
    }
  }
  report_tns -max >> $file
  report_tns -min >> $file
}

# The timer's latency range and skew of each clock at each corner. Clock gate
# pins and the early SRAM pins count here, so these ranges are wider than the
# register trees'.
proc report_clocks {file} {
  global corners
  foreach corner $corners {
    set out [open $file a]
    puts $out "== clock latency at $corner"
    close $out
    report_clock_latency -corner $corner -digits 1 >> $file
    report_clock_skew -setup -corner $corner -digits 1 >> $file
    report_clock_skew -hold -corner $corner -digits 1 >> $file
  }
}

# The three worst setup paths of each clock at the slow corner and hold paths
# at the fast corner.
proc report_paths {file} {
  global corners
  foreach clock [lsort [lmap clk [all_clocks] {get_name $clk}]] {
    report_checks -path_delay max -corner [lindex $corners 0] -path_group $clock \
      -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $file
    report_checks -path_delay min -corner [lindex $corners end] -path_group $clock \
      -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $file
  }
}

# Standard cells by threshold voltage, without taps, fillers and macros, and
# the SLVT share of all instances.
proc report_cells {file} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
    incr total
  }
  set out [open $file w]
  puts $out "instances [llength [[ord::get_db_block] getInsts]]"
  puts $out "standard cells $total"
  dict for {vt count} $counts {
    puts $out [format "%-3s %6d %5.1f %%" $vt $count [expr {100.0 * $count / $total}]]
  }
  set instances [llength [[ord::get_db_block] getInsts]]
  puts $out [format "SLVT share of all instances %.1f %%" [expr {100.0 * [dict get $counts SL] / $instances}]]
  close $out
}
