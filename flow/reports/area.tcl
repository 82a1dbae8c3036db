# SETTINGS
set platform $::env(PLATFORM_DIR)
set layout $::env(REPORT_DEF)
set output $::env(REPORT_OUT)

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc outline {polygon} {
  global dbu
  set points {}
  foreach point [$polygon getPoints] {
    lassign $point x y
    lappend points [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  }
  return $points
}

# INSTANCES BY MASTER
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}

# RECORDS
set out [open $output.new w]
puts $out "layout $layout"
puts $out "die [outline [$block getDieAreaPolygon]]"
puts $out "core [outline [$block getCoreAreaPolygon]]"
foreach name [lsort [dict keys $counts]] {
  set master [[ord::get_db] findMaster $name]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $out "master $name [$master getType] [dict get $counts $name] [format %.6f $area]"
}
puts $out "end"
close $out
file rename -force $output.new $output
