source [file join [file dirname [info script]] corners.tcl]

set views $::env(VIEW_DIR)
set step $::env(VIEW_STEP)
file mkdir $views

read_db $results/final.odb
set ::clock_tree_built 1

# PARASITICS AND CLOCK ARRIVALS OF A CORNER
# One session for each corner, so that no view takes another corner's delays.
# The register arrivals are the origin of the port budgets in the delivered
# constraints, and are read with the mode's own constraints, driving cells and
# derates included.
if {$step eq "parasitics"} {
  set corner [lindex $corners 0]
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views/${top}_$corner.spef
  read_spef $views/${top}_$corner.spef
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  set out [open $views/arrivals_$corner.txt.new w]
  foreach clock [lsort [lmap clk [all_clocks] {get_name $clk}]] {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set master [get_property [$pin instance] ref_name]
      if {[string match fakeram* $master] || [string match ICG* $master]} {
        continue
      }
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    if {![llength $late]} {
      error "no register of $clock has a clock arrival"
    }
    puts $out [format "clock %s %d %.3f %.3f" $clock [llength $late] \
      [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
  }
  puts $out end
  close $out
  file rename -force $views/arrivals_$corner.txt.new $views/arrivals_$corner.txt
}

# TIMING MODEL OF A MODE AND CORNER
# The model copy of the constraints has no driving cells, because a driver on
# the clock port would be counted into every arc of the model.
if {$step eq "model"} {
  set corner [lindex $corners 0]
  set mode $::env(VIEW_MODE)
  read_spef $views/${top}_$corner.spef
  read_sdc $views/${top}_${mode}_${corner}_model.sdc
  write_timing_model -library_name ${top}_${mode}_$corner $views/${top}_${mode}_$corner.lib.new
  file rename -force $views/${top}_${mode}_$corner.lib.new $views/${top}_${mode}_$corner.lib
}

# ABSTRACT
# The writer covers the whole bounding box on every layer. The notch belongs
# to the PHY, so each obstruction is cut back to the L, in horizontal slabs
# of the die polygon. A partial obstruction from the writer stops the step,
# since it could not be cut safely.
if {$step eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef.new

  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set points {}
  foreach point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend points [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  set die [[ord::get_db_block] getDieArea]
  set box [format "RECT 0 0 %g %g ;" [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]

  set verticals {}
  foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    if {[lindex $a 0] == [lindex $b 0]} {
      lappend verticals [list [lindex $a 0] [tcl::mathfunc::min [lindex $a 1] [lindex $b 1]] \
        [tcl::mathfunc::max [lindex $a 1] [lindex $b 1]]]
    }
  }
  set heights [lsort -real -unique [lmap point $points {lindex $point 1}]]
  set slabs {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings [lsort -real [lmap edge $verticals {
      lassign $edge x lower upper
      if {$lower < $middle && $middle < $upper} {set x} else continue
    }]]
    foreach {left right} $crossings {
      lappend slabs [format "RECT %g %g %g %g ;" $left $low $right $high]
    }
  }

  set in [open $views/$top.lef.new]
  set out [open $views/$top.lef w]
  set obstruction 0
  foreach line [split [string trimright [read $in] \n] \n] {
    set text [regsub -all {\s+} [string trim $line] " "]
    if {$text eq "OBS"} {
      set obstruction 1
    } elseif {$obstruction && $text eq "END"} {
      set obstruction 0
    } elseif {$obstruction && [string match "RECT *" $text]} {
      if {$text ne $box} {
        error "obstruction '$text' is not the whole box '$box'"
      }
      set indent [string range $line 0 [expr {[string first R $line] - 1}]]
      foreach slab $slabs {
        puts $out "$indent$slab"
      }
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $views/$top.lef.new
}
