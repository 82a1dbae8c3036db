# SETTINGS
set platform $::env(PLATFORM_DIR)
set layout $::env(REPORT_DEF)
set corner $::env(REPORT_CORNER)
set sdc_files $::env(REPORT_SDC)
set parasitics $::env(REPORT_PARASITICS)
set output $::env(REPORT_OUT)
set_thread_count $::env(REPORT_THREADS)

# LIBERTY
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $layout

# CONSTRAINTS
# The port budgets count from the mean register arrival of the built tree.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
if {$parasitics eq "estimate"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
  # The router's own extraction reaches the timer only through a SPEF file.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output.spef
  read_spef $output.spef
} else {
  read_spef $parasitics
}

# CLASSES
source [file join [file dirname [info script]] .. slack_classes.tcl]
write_slack_classes $output "layout $layout, corner $corner, sdc [join $sdc_files ,], parasitics $parasitics"
