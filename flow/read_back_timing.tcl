# SETTINGS
set platform $::env(PLATFORM_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set netlist $::env(VIEW_NETLIST)
set parasitics $::env(VIEW_SPEF)
set sdc $::env(VIEW_SDC)
set output $::env(VIEW_OUT)
set top rob_rx

# LIBERTY
# The kit's cells of the corner and the macros' typical view, as the flow reads them.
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

# The timer's messages of one step, with an error as its last line. The
# timer's own capture runs its script outside the caller's variables.
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\nError: $message"
  }
  return $text
}

# NETLIST AND PARASITICS
# Taps, fillers and decaps have no Liberty and stay black boxes without pins.
read_verilog $netlist
link_design $top
set spef_messages [captured {read_spef $parasitics}]

# CONSTRAINTS
# The source constraints count the port budgets from a reference register
# once the tree is built. The delivered copy sets its own propagated clocks.
set ::clock_tree_built 1
set sdc_messages [captured {read_sdc $sdc}]
set_propagated_clock [all_clocks]

# A load that the constraints set after the parasitics is timed wrongly until
# they are read again.
append spef_messages [captured {read_spef $parasitics}]

set out [open $output.new w]
puts $out "session $mode $corner [file tail $sdc]"
foreach {step messages} [list spef $spef_messages sdc $sdc_messages] {
  foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      puts $out "message $step [string map {\t " "} $line]"
    }
  }
}

# Loaded nets that the parasitics leave out
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
puts $out "unannotated $unannotated"

# Endpoints without a check
set setup_messages [captured {check_setup -verbose -unconstrained_endpoints -no_clock}]
set unconstrained 0
foreach line [split $setup_messages \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+)} $line -> count]} {
    incr unconstrained $count
  }
}
puts $out "unconstrained $unconstrained"

# REGISTER ARRIVALS
# Early and late, over the registers that have a clock arrival in this mode.
foreach clock [lsort [lmap clk [all_clocks] {get_name $clk}]] {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} {
      continue
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {[string is double -strict $min] && [string is double -strict $max] && abs($min) < 1e30 && abs($max) < 1e30} {
      lappend early $min
      lappend late $max
    }
  }
  if {[llength $late]} {
    puts $out [format "arrival %s %d %.3f %.3f" $clock [llength $late] \
      [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
  }
}

# WORST SLACK
# The worst path of every path group, and of the paths from inputs and to
# outputs alone, which carry the port budgets, for setup and for hold.
proc write_worst {check kind ends} {
  global out
  foreach end $ends {
    if {[$end is_path_delay]} {
      set group path_delay
    } else {
      set group [get_name [get_property $end endpoint_clock]]
      if {[$end is_gated_clock]} {
        set group gated_$group
      }
    }
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    puts $out [format "slack %s %s %s %.3f %s %s" $check $kind $group $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

set data_inputs [all_inputs -no_clocks]
set clocks [lsort [lmap clk [all_clocks] {get_name $clk}]]
foreach {delay check} {max setup min hold} {
  write_worst $check all [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  write_worst $check input [find_timing_paths -path_delay $delay -from $data_inputs -group_path_count 1 \
    -endpoint_path_count 1]
  write_worst $check output [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1 \
    -endpoint_path_count 1]

  # Paths between two clocks without an exception, the synchronous pairs
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} {
        continue
      }
      foreach end [find_timing_paths -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
          -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_path_delay]} {
          write_worst $check "between_$launch" [list $end]
        }
      }
    }
  }
}

puts $out "end"
close $out
file rename -force $output.new $output
