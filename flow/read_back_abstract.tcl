# SETTINGS
set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
set top_netlist $::env(VIEW_TOP)
set mode $::env(VIEW_MODE)
set output $::env(VIEW_OUT)
set top rob_rx
set corners {slow typical fast}

# ABSTRACT AND TIMING MODELS
# One session a mode, because the two modes' models have the same cell with
# different arcs.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$top.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${top}_${mode}_$corner.lib
}

# SMALL TOP
read_verilog $top_netlist
link_design ${top}_top

set out [open $output.new w]
puts $out "session $mode"

# LEF MACRO
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "the abstract has no macro $top"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts $out [format "master %s %.3f %.3f %s %d" [$master getName] [expr {double([$master getWidth]) / $units}] \
  [expr {double([$master getHeight]) / $units}] [$master getType] [llength [$master getObstructions]]]
foreach mterm [$master getMTerms] {
  set layers {}
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  puts $out "lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes [join [lsort $layers] ,]"
}
foreach box [$master getObstructions] {
  puts $out [format "obstruction %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

# LIBERTY CELLS
foreach corner $corners {
  foreach cell [get_lib_cells -quiet ${top}_${mode}_$corner/$top] {
    foreach pin [get_lib_pins -of_objects $cell] {
      puts $out "lib_pin $corner [get_name $pin] [get_property $pin direction]"
    }
  }
}

# BLOCK IN THE TOP
set block [get_cells u_block]
puts $out "instance [get_property $block ref_name] [llength [get_pins -of_objects $block]]"
set arcs [dict create]
foreach edge [join [get_timing_edges -of_objects $block]] {
  set pin [get_name [$edge to_pin]]
  set from [get_name [$edge from_pin]]
  dict set arcs "$pin $from [string map {" " _} [$edge role]]" 1
}
foreach arc [dict keys $arcs] {
  puts $out "arc $arc"
}

# TIMING THROUGH THE MODEL
# One input and one output of each clock's interface in the mode, with zero
# outside delay, timed at every corner.
if {$mode eq "shift"} {
  set periods {core_clk 5000 cfg_clk 5000 rx_clk0 5000}
  set inputs {{scan_in[0]} rx_clk0 {scan_in[8]} cfg_clk {scan_in[9]} core_clk}
  set outputs {{scan_out[0]} rx_clk0 {scan_out[9]} core_clk}
} else {
  set periods {core_clk 1000 cfg_clk 2000 rx_clk0 1200}
  set inputs {{rx_data0[0]} rx_clk0 out_ready core_clk s_axi_awvalid cfg_clk}
  set outputs {out_valid core_clk s_axi_rvalid cfg_clk}
}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
dict for {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
dict for {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}
foreach corner $corners {
  foreach {delay check} {max setup min hold} {
    foreach port [dict keys $inputs] {
      foreach end [find_timing_paths -path_delay $delay -from [get_ports $port] -corner $corner] {
        puts $out [format "path %s %s %s %.3f" $corner $check $port [get_property $end slack]]
      }
    }
    foreach port [dict keys $outputs] {
      foreach end [find_timing_paths -path_delay $delay -to [get_ports $port] -corner $corner] {
        puts $out [format "path %s %s %s %.3f" $corner $check $port [get_property $end slack]]
      }
    }
  }
}

puts $out "end"
close $out
file rename -force $output.new $output
