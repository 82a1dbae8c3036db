# SETTINGS
set view $::env(HOLD_VIEW)
set layout $::env(HOLD_LAYOUT)
set sdc $::env(HOLD_SDC)
set parasitics $::env(HOLD_PARASITICS)
set bound $::env(HOLD_BOUND)
set output $::env(HOLD_OUT)

# FLOW VIEW
# The hold stage's own session: both corners, the flow constraints and the
# router's extraction of the database.
if {$view eq "flow"} {
  if {$parasitics ne "extract"} {
    error "hold_endpoints: the flow view extracts its own parasitics, not $parasitics"
  }
  set ::env(PNR_SDC) $sdc
  source [file join [file dirname [info script]] .. corners.tcl]
  read_db $layout
  set ::clock_tree_built 1
  load_constraints
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock M4-M7
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $output.spef
  read_spef $output.spef
  set parasitics "extracted $rcx_rules"
  set copies ""
  set copied 0

# SIGN-OFF VIEW
# One corner and one mode, on the final layout and a SPEF that sign-off wrote.
} elseif {$view eq "signoff"} {
  set platform $::env(PLATFORM_DIR)
  set corner $::env(HOLD_CORNER)
  set corners [list $corner]
  set_thread_count $::env(HOLD_THREADS)

  # Sign-off times with its own copies of the sequential libraries, whose
  # clock gates have no condition on their clock arcs. With the kit's files
  # OpenROAD's timer gives the registers behind the gates no clock in shift
  # mode. Where HOLD_LIBERTY names the folder of these copies, each file found
  # there is read in place of the kit's.
  set copies [expr {[info exists ::env(HOLD_LIBERTY)] ? $::env(HOLD_LIBERTY) : ""}]
  if {$copies ne "" && ![file isdirectory $copies]} {
    error "hold_endpoints: no Liberty folder $copies"
  }
  set copied 0
  proc liberty {file} {
    global copies copied
    if {$copies ne "" && [file exists $copies/[file tail $file]]} {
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
  if {$copies ne "" && $copied == 0} {
    error "hold_endpoints: $copies holds none of the libraries of corner $corner"
  }

  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
      read_lef $platform/lef/$macro.lef
    }
    read_def $layout
  }

  # The SPEF is read before the SDC, because the port budgets take their
  # reference register from the clock arrivals that the SDC asks for, and
  # sign-off chooses it with the wires in place. It is read again after the
  # SDC, since the timer keeps the net models of its first arrivals, which the
  # SDC's later driving cells and loads do not reach.
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $parasitics
  set parasitics "spef $parasitics"
} else {
  error "hold_endpoints: HOLD_VIEW must be flow or signoff, not $view"
}

# PARASITICS CHECK
# Drivers without parasitics are counted only where the net has a load, as
# unused adder outputs and unread ports have none in any extraction.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "hold_endpoints: cannot read report_parasitic_annotation"
}
set unannotated {}
foreach name [split $annotation "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}

# HOLD ENDPOINTS
# The worst early path of each endpoint under the bound, at every corner of
# the session. Slacks are taken in seconds from the path ends, so the file is
# in ps whatever unit the libraries set.
proc scene_args {corner} {
  global view
  return [expr {$view eq "flow" ? [list -scenes $corner] : {}}]
}

proc worst_hold {corner} {
  set slacks [lmap end [find_timing_paths -path_delay min {*}[scene_args $corner] \
    -group_path_count 1 -endpoint_path_count 1] {expr {[$end slack] * 1e12}}]
  if {[llength $slacks] == 0} {
    error "hold_endpoints: no hold path at $corner"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set worst [dict create]
foreach corner $corners {
  set ends [find_timing_paths -path_delay min -slack_max $bound {*}[scene_args $corner] \
    -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {$slack >= $bound} {
      continue
    }
    set name [string map {\\ {}} [get_full_name [get_property $end endpoint]]]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack $corner]
    }
  }
}

# RECORDS
set out [open $output.new w]
puts $out "view $view"
puts $out "layout $layout"
puts $out "sdc $sdc"
puts $out "parasitics $parasitics"
puts $out "liberty_copies $copied [expr {$copies eq "" ? "-" : $copies}]"
puts $out "unannotated [llength $unannotated] [expr {[llength $unannotated] ? [lindex $unannotated 0] : "-"}]"
puts $out "corners [join $corners ,]"
puts $out "bound [format %.3f $bound]"
foreach corner $corners {
  puts $out [format "worst %s %.4f" $corner [worst_hold $corner]]
}
foreach name [lsort [dict keys $worst]] {
  lassign [dict get $worst $name] slack corner
  puts $out [format "endpoint %s %.4f %s" $name $slack $corner]
}
puts $out "end [dict size $worst]"
close $out
file rename -force $output.new $output
if {$view eq "flow"} {
  file delete $output.spef
}
