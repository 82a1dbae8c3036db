# SETTINGS
set platform $::env(PLATFORM_DIR)
set layout $::env(REPORT_DEF)
set corner $::env(REPORT_CORNER)
set sdc_files $::env(REPORT_SDC)
set parasitics $::env(REPORT_PARASITICS)
set net_file $::env(REPORT_NETS)
set output $::env(REPORT_OUT)
set clock_name [expr {[info exists ::env(REPORT_CLOCK)] ? $::env(REPORT_CLOCK) : "cfg_clk"}]
set_thread_count $::env(REPORT_THREADS)

# LIBERTY
# Sign-off's copies of the sequential libraries take the place of the kit's,
# as in the slack class sessions, so that shift mode clocks the registers
# behind the clock gates.
set copies $::env(REPORT_LIBERTY)
if {![file isdirectory $copies]} {
  error "metal_touched: no Liberty folder $copies"
}
set copied 0
proc liberty {file} {
  global copies copied
  if {[file exists $copies/[file tail $file]]} {
    set file $copies/[file tail $file]
    incr copied
  }
  read_liberty $file
}

set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
foreach macro $::env(MACROS) {
  liberty $lib_dir/$macro.lib
}
if {$copied == 0} {
  error "metal_touched: $copies holds none of the libraries of corner $corner"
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

# CONSTRAINTS AND PARASITICS
# The SPEF is read before the SDC, because the port budgets take their
# reference register from the clock arrivals, and again after it, since the
# timer keeps the net models of its first arrivals.
read_spef $parasitics
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $parasitics

# NETS
set handle [open $net_file]
set names [lsort -unique [lmap line [split [read $handle] "\n"] {string trim $line}]]
close $handle
set names [lsearch -all -inline -not -exact $names ""]
if {![llength $names]} {
  error "metal_touched: $net_file names no net"
}

# Slack and endpoint of the paths through a net. A clock net is on no data
# path, so its paths are those that start or end at the registers that it
# clocks. Each search frees the path ends of the one before, so they are read
# before the next.
proc ends {delay args} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 1e9 {*}$args] {
    lappend found [list [expr {[$path slack] * 1e12}] \
      [string map {\\ {}} [get_full_name [get_property $path endpoint]]]]
  }
  return $found
}

proc net_paths {net delay} {
  set found [ends $delay -through $net]
  if {[llength $found]} {
    return [list data $found]
  }
  set clocked [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "is_register_clock == 1"]]
  if {![llength $clocked]} {
    return [list none {}]
  }
  return [list clock [concat [ends $delay -from $clocked] [ends $delay -to $clocked]]]
}

# SLACKS
# The timer crashed (signal 11) in sessions whose first search had -through,
# so the worst slacks are found first.
report_worst_slack -max
report_worst_slack -min

# Setup and hold of every path through each net, the worst by net and every
# endpoint with its worst slack through any of the nets.
set table [open $output.new w]
puts $table "# layout $layout, corner $corner, sdc [join $sdc_files ,], parasitics $parasitics, liberty copies $copied"
puts $table "net\tpaths\tsetup_ps\tsetup_endpoint\thold_ps\thold_endpoint"
set endpoints [dict create]
foreach name $names {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    puts $table "$name\tabsent\t-\t-\t-\t-"
    continue
  }
  set row [list $name]
  set kinds {}
  foreach {check delay} {setup max hold min} {
    lassign [net_paths $net $delay] kind paths
    lappend kinds $kind
    set worst ""
    foreach path $paths {
      lassign $path slack end
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $end]
      }
      set key [list $check $end]
      if {![dict exists $endpoints $key] || $slack < [lindex [dict get $endpoints $key] 0]} {
        dict set endpoints $key [list $slack $name]
      }
    }
    if {$worst eq ""} {
      lappend row - -
    } else {
      lappend row [format %.2f [lindex $worst 0]] [lindex $worst 1]
    }
  }
  puts $table [join [linsert $row 1 [lindex $kinds 0]] "\t"]
}
close $table

set endpoint_file [open [file rootname $output]_endpoints.tsv.new w]
puts $endpoint_file "check\tendpoint\tslack_ps\tnet"
foreach key [lsort [dict keys $endpoints]] {
  lassign $key check end
  lassign [dict get $endpoints $key] slack name
  puts $endpoint_file [format "%s\t%s\t%.2f\t%s" $check $end $slack $name]
}
close $endpoint_file

# CLOCK SINKS
# Late and early rising arrival at every register clock pin of the clock.
set sinks [open [file rootname $output]_sinks.tsv.new w]
puts $sinks "clock\tpin\tlate_ps\tearly_ps"
set pins [all_registers -clock [get_clocks $clock_name] -clock_pins]
if {![llength $pins]} {
  error "metal_touched: $clock_name clocks no register"
}
foreach pin $pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "metal_touched: no clock arrival at [get_full_name $pin]"
  }
  puts $sinks [format "%s\t%s\t%.2f\t%.2f" $clock_name [string map {\\ {}} [get_full_name $pin]] $late $early]
}
close $sinks

foreach file [list $output [file rootname $output]_endpoints.tsv [file rootname $output]_sinks.tsv] {
  file rename -force $file.new $file
}
