# SETTINGS
set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
set top_netlist $::env(VIEW_TOP)
set output $::env(VIEW_OUT)
set top rob_rx
set corners {slow typical fast}

# ABSTRACT AND TIMING MODELS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$top.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${top}_$corner.lib
}

# SMALL TOP
read_verilog $top_netlist
link_design ${top}_top

set out [open $output.new w]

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
  foreach cell [get_lib_cells -quiet ${top}_$corner/$top] {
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
# One input and one output of each clock's interface, with zero outside
# delay, timed at every corner.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
create_clock -name rx_clk0 -period 1200 [get_ports rx_clk0]
set_input_delay 0 -clock rx_clk0 [get_ports {rx_data0[0]}]
set_input_delay 0 -clock core_clk [get_ports out_ready]
set_input_delay 0 -clock cfg_clk [get_ports s_axi_awvalid]
set_output_delay 0 -clock core_clk [get_ports out_valid]
set_output_delay 0 -clock cfg_clk [get_ports s_axi_rvalid]
foreach corner $corners {
  foreach {delay check} {max setup min hold} {
    foreach port {rx_data0[0] out_ready s_axi_awvalid} {
      foreach end [find_timing_paths -path_delay $delay -from [get_ports $port] -corner $corner] {
        puts $out [format "path %s %s %s %.3f" $corner $check $port [get_property $end slack]]
      }
    }
    foreach port {out_valid s_axi_rvalid} {
      foreach end [find_timing_paths -path_delay $delay -to [get_ports $port] -corner $corner] {
        puts $out [format "path %s %s %s %.3f" $corner $check $port [get_property $end slack]]
      }
    }
  }
}

puts $out "end"
close $out
file rename -force $output.new $output
