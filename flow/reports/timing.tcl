# SETTINGS
set platform $::env(PLATFORM_DIR)
set layout $::env(REPORT_DEF)
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set sdc $::env(REPORT_SDC)
set parasitics $::env(REPORT_PARASITICS)
set output $::env(REPORT_OUT)
set_thread_count $::env(REPORT_THREADS)

# LIBERTY
# The macros have a typical view only, and every corner reads it.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $layout

# SCAN ENABLE PINS
# Every timing endpoint that scan_en reaches through its buffer tree: the scan
# enable of each scan flop and the test enable of each clock gate. They are
# found before the constraints are read, since case analysis would hide them.
set scan_enable_pins [get_fanout -from [get_ports scan_en] -flat -endpoints_only]

# CONSTRAINTS
# Every set_max_transition -clock_path that the SDC makes is recorded, so that
# the slew report knows the limit it must hold the tree to.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_path_limits
  if {"-clock_path" in $args} {
    set value {}
    set clocks {}
    foreach arg $args {
      if {[string match -* $arg]} {
        continue
      } elseif {$value eq "" && [string is double -strict $arg]} {
        set value $arg
      } else {
        foreach object $arg {
          lappend clocks [get_name $object]
        }
      }
    }
    lappend clock_path_limits [list $value $clocks]
  }
  sdc_set_max_transition {*}$args
}
# Port delays count from the mean clock arrival at the registers, as in
# sign-off, once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {$parasitics eq "estimate"} {
  source $platform/setRC.tcl
  # The platform's clock wire value is an average over all layers, and the
  # tree's long wires run on M5 and above.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# Drivers of loaded nets that the parasitics leave out
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach name [split $annotation "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  # A port's net carries the port's name.
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    lappend unannotated $name
    continue
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}

# RECORDS
set out [open $output.new w]
puts $out "layout $layout"
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "parasitics $parasitics"
puts $out "unannotated [llength $unannotated] [expr {[llength $unannotated] ? [lindex $unannotated 0] : "-"}]"
foreach limit $clock_path_limits {
  lassign $limit value clocks
  puts $out "clock_path_limit $value [join $clocks ,]"
}

proc clock_names {pin} {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  return [expr {[llength $names] ? [join [lsort $names] ,] : "-"}]
}

proc latest {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  return [expr {max($rise, $fall)}]
}

proc value {number} {
  if {$number eq "" || ![string is double -strict $number]} {
    return "-"
  }
  return [format %.3f $number]
}

# CROSSINGS
# Every first stage of a two-flop synchronizer, with each register that starts
# a path into its D pin. The data delay counts from the launching clock pin,
# so the clock latency on either side is left out.
proc by_name {objects} {
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $objects]
}

foreach capture_cell [by_name [get_cells -quiet *.stage1*]] {
  set capture [get_full_name $capture_cell]
  set data_pin [get_pins -of_objects $capture_cell -filter "lib_pin_name == D"]
  set capture_clock_pin [get_pins -of_objects $capture_cell -filter "is_register_clock == 1"]
  if {[llength $data_pin] != 1 || [llength $capture_clock_pin] != 1} {
    error "$capture: no single D and clock pin"
  }
  set data_arrival [latest $data_pin]
  set capture_arrival [get_property $capture_clock_pin arrival_max_rise]
  set starts [get_fanin -to $data_pin -startpoints_only -flat]
  set launches [get_cells -quiet -of_objects [get_pins -quiet $starts]]
  if {![llength $launches]} {
    puts $out "crossing $capture [clock_names $capture_clock_pin] [value $capture_arrival] - - - - -"
  }
  foreach launch $launches {
    set launch_clock_pin [get_pins -quiet -of_objects $launch -filter "is_register_clock == 1"]
    if {[llength $launch_clock_pin] != 1} {
      puts $out "crossing $capture [clock_names $capture_clock_pin] [value $capture_arrival] [get_full_name $launch] - - - [value $data_arrival]"
      continue
    }
    set launch_arrival [get_property $launch_clock_pin arrival_max_rise]
    set delay [expr {$data_arrival eq "" ? "" : $data_arrival - $launch_arrival}]
    puts $out "crossing $capture [clock_names $capture_clock_pin] [value $capture_arrival] [get_full_name $launch]\
      [clock_names $launch_clock_pin] [value $launch_arrival] [value $delay] [value $data_arrival]"
  }
}

# Gray registers of the elastic buffers, whether they cross or not
foreach cell [by_name [get_cells -quiet u_eb*_gray*]] {
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  puts $out "gray_register [get_full_name $cell] [clock_names $clock_pin]"
}

# CLOCK TREES
# Each tree is traced from its port through buffers, inverters and clock gates
# to the clock pins of registers and macros. The slew is recorded at every pin
# on the way, and the rising arrival at every sink.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set nets [lmap port [get_property $clock sources] {get_nets -quiet [get_full_name $port]}]
  foreach port [get_property $clock sources] {
    puts $out "tree $name [get_full_name $port] port [value [get_property $port slew_max]]"
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      puts $out "tree $name [get_full_name $pin] $master [value [get_property $pin slew_max]]"
      if {[get_property $pin is_register_clock]} {
        puts $out "sink $name [get_full_name $pin] $master [value [get_property $pin arrival_max_rise]]\
          [value [get_property $pin arrival_min_rise]]"
        continue
      }
      # A clock that reaches a register other than at its clock pin is data
      # from there on, and the trace stops.
      if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
        puts $out "clock_as_data $name [get_full_name $pin] $master"
        continue
      }
      foreach driver [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        puts $out "tree $name [get_full_name $driver] $master [value [get_property $driver slew_max]]"
        lappend nets [get_nets -quiet -of_objects $driver]
      }
    }
  }
}

# SCAN ENABLE TIMING
# For each clock of the registers and clock gates that scan_en reaches, and
# for flops and gates apart: the number of pins, how many have a setup and a hold check, and the worst
# slack of each. A pin without a check has no finite slack.
set scan_enable [dict create]
foreach pin $scan_enable_pins {
  set cell [get_cells -of_objects $pin]
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  set kind flop
  if {![llength $clock_pins]} {
    # A clock gate's clock pin is no register clock pin.
    set clock_pins [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    set kind gate
  }
  set group [list [expr {[llength $clock_pins] ? [clock_names [lindex $clock_pins 0]] : "-"}] $kind]
  if {![dict exists $scan_enable $group]} {
    dict set scan_enable $group [list 0 0 0 "" ""]
  }
  lassign [dict get $scan_enable $group] count setup hold worst_setup worst_hold
  incr count
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    incr setup
    set worst_setup [expr {$worst_setup eq "" ? $slack : min($worst_setup, $slack)}]
  }
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    incr hold
    set worst_hold [expr {$worst_hold eq "" ? $slack : min($worst_hold, $slack)}]
  }
  dict set scan_enable $group [list $count $setup $hold $worst_setup $worst_hold]
}
dict for {group figures} $scan_enable {
  lassign $figures count setup hold worst_setup worst_hold
  puts $out "scan_enable [join $group " "] $count $setup $hold [value $worst_setup] [value $worst_hold]"
}

puts $out "end"
close $out
file rename -force $output.new $output
