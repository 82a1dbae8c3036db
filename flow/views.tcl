source [file join [file dirname [info script]] corners.tcl]

set views $::env(VIEW_DIR)
set step $::env(VIEW_STEP)
file mkdir $views

read_db $results/final.odb
set ::clock_tree_built 1

# CONSTRAINTS OF A MODE
# Written flat after the tree, with the port budgets against this layout's
# mean register arrival at both corners. The copy for the timing models has
# no driving cells, because a driver on the clock port would be counted into
# every arc of the model.
if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)
  source $platform/setRC.tcl
  read_spef $results/final.spef
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $views/${top}_$mode.sdc

  set in [open $views/${top}_$mode.sdc]
  set out [open $views/${top}_${mode}_model.sdc w]
  foreach line [split [read $in] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}

# TIMING VIEWS OF A CORNER
# One session for each corner, so that no view takes another corner's delays.
if {$step eq "model"} {
  set corner [lindex $corners 0]
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views/${top}_$corner.spef
  read_spef $views/${top}_$corner.spef
  read_sdc $views/${top}_func_model.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
}

# ABSTRACT
if {$step eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
