# SETTINGS
set platform $::env(PLATFORM_DIR)
set layout $::env(REPORT_DEF)
set corner $::env(REPORT_CORNER)
set sdc_files $::env(REPORT_SDC)
set parasitics $::env(REPORT_PARASITICS)
set output $::env(REPORT_OUT)
set_thread_count $::env(REPORT_THREADS)

# LIBERTY
# Sign-off times with copies of the sequential libraries whose clock gates
# have no condition on their clock arcs. With the kit's files OpenROAD's timer
# leaves the registers behind the gates unclocked in shift, so where
# REPORT_LIBERTY names the folder of a sign-off run's copies, each file found
# there is read in place of the kit's.
set copies [expr {[info exists ::env(REPORT_LIBERTY)] ? $::env(REPORT_LIBERTY) : ""}]
if {$copies ne "" && ![file isdirectory $copies]} {
  error "slack classes: no Liberty folder $copies"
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
  error "slack classes: $copies holds none of the libraries of corner $corner"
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
# The port budgets take their reference register from the clock arrivals at
# the time the SDC is read, and sign-off chooses it with the wires in place,
# so a SPEF is read before the SDC. It is read again after it, since the timer
# keeps the net models of its first arrivals, which the SDC's driving cells
# and loads do not reach.
set extracted 0
proc read_parasitics {} {
  global platform parasitics output extracted
  if {$parasitics eq "estimate"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } elseif {$parasitics eq "extract"} {
    # The router's own extraction reaches the timer only through a SPEF file.
    if {!$extracted} {
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $output.spef
      set extracted 1
    }
    read_spef $output.spef
  } else {
    read_spef $parasitics
  }
}

if {$parasitics ne "estimate"} {
  read_parasitics
}
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics

# CLASSES
source [file join [file dirname [info script]] .. slack_classes.tcl]
write_slack_classes $output "layout $layout, corner $corner, sdc [join $sdc_files ,], parasitics $parasitics"
