# SLACK CLASSES
# A path is classed by the port it starts or ends at, and a path between
# registers by its capture clock. Paths from scan_en are a class of their own,
# so that the functional endpoints can be read apart.
proc port_class {name} {
  foreach {pattern class} {
    rx_data* rx_data out_ready out_ready out_* out_data s_axi_* s_axi
    scan_en scan_en scan_in* scan_in scan_out* scan_out *rst_n* reset
  } {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  error "slack classes: no class for port $name"
}

proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_property $start is_port]} {
    set class [port_class [get_full_name $start]]
    if {$class eq "scan_en"} {
      return $class
    }
    return "$class in"
  }
  if {[get_property $end is_port]} {
    return "[port_class [get_full_name $end]] out"
  }
  set clock [get_property $path_end endpoint_clock]
  if {$clock eq "NULL" || $clock eq ""} {
    return "unclocked"
  }
  return [get_name $clock]
}

# Worst slack and failing endpoints of each class, for setup and hold. A
# session with several corners names the setup and the hold corner.
proc write_slack_classes {output title {scenes {}}} {
  set out [open $output.new w]
  puts $out "# $title"
  puts $out "check\tclass\tendpoints\tworst_ps\tfailing"
  foreach {check delay} {setup max hold min} {
    set scene_args {}
    if {[llength $scenes]} {
      set scene_args [list -scenes [lindex $scenes [expr {$check eq "setup" ? 0 : 1}]]]
    }
    set worst [dict create]
    set count [dict create]
    set failing [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e9 {*}$scene_args] {
      set class [path_class $path_end]
      set slack [get_property $path_end slack]
      if {![string is double -strict $slack]} {
        error "slack classes: no slack on a path to [get_full_name [get_property $path_end endpoint]]"
      }
      dict incr count $class
      if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
      }
      if {$slack < 0.0} {
        dict incr failing $class
      }
    }
    if {[dict size $count] == 0} {
      error "slack classes: no $check paths"
    }
    foreach class [lsort [dict keys $count]] {
      set misses [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
      puts $out [format "%s\t%s\t%d\t%.1f\t%d" $check $class [dict get $count $class] [dict get $worst $class] $misses]
    }
  }
  close $out
  file rename -force $output.new $output
}
