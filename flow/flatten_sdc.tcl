# SETTINGS
set source_sdc [file normalize $::env(VIEW_SDC)]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUT)
set model_output $::env(VIEW_MODEL_OUT)
set layout $::env(VIEW_LAYOUT)
set signoff_sdc [file normalize $::env(VIEW_SIGNOFF_SDC)]
set constraint_dir [file dirname $source_sdc]

# CLOCK ARRIVALS
# The file of this corner from the parasitics step of flow/views.tcl, with
# lines "clock NAME REGISTERS EARLY LATE" in ps and a closing "end".
set arrivals_file $::env(VIEW_ARRIVALS)
set arrivals [dict create]
set registers [dict create]
set handle [open $arrivals_file]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[lindex $lines end] ne "end"} {
  error "$arrivals_file: no end line, the session stopped early"
}
foreach line [lrange $lines 0 end-1] {
  if {[llength $line] != 5 || [lindex $line 0] ne "clock"} {
    error "$arrivals_file: unknown line '$line'"
  }
  lassign $line - clock count early late
  if {![string is double -strict $early] || ![string is double -strict $late] || $count < 1} {
    error "$arrivals_file: no arrival for $clock"
  }
  dict set arrivals $clock [list $early $late]
  dict set registers $clock $count
}
if {![dict size $arrivals]} {
  error "$arrivals_file: no clock"
}

# Input budgets count forward from the clock at the registers and output
# budgets back from it. The timer takes a reference register's late arrival
# for setup and its early arrival for hold, so max delays add the late mean
# and min delays the early mean, both of this corner.
proc budget {direction side clock delay} {
  global arrivals arrivals_file
  if {![dict exists $arrivals $clock]} {
    error "$arrivals_file: no arrival for $clock"
  }
  lassign [dict get $arrivals $clock] early late
  set arrival [expr {$side eq "max" ? $late : $early}]
  if {$direction eq "input"} {
    return [format %.2f [expr {$delay + $arrival}]]
  }
  return [format %.2f [expr {$delay - $arrival}]]
}

# RECORDED COMMANDS
# Each SDC command is recorded with its arguments as written, object queries
# stay queries, and the source line is kept for its comment.
set commands {}
set queries [dict create]

proc argument_text {word} {
  global queries
  if {[dict exists $queries $word]} {
    return $word
  }
  if {[string is double -strict $word] || [regexp {^-?[A-Za-z_][\w.*/]*$} $word]} {
    return $word
  }
  return [list $word]
}

proc command_text {name arguments} {
  set words [list $name]
  foreach word $arguments {
    lappend words [argument_text $word]
  }
  return [join $words " "]
}

proc record {name arguments} {
  global commands constraint_dir
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file dirname [dict get $frame file]] eq $constraint_dir} {
      lappend commands [list [dict get $frame file] [dict get $frame line] $name [command_text $name $arguments]]
      return
    }
  }
  error "$name: called from outside a constraint file"
}

proc query {name args} {
  global queries
  set text "\[[command_text $name $args]\]"
  dict set queries $text 1
  return $text
}

proc recorded {name args} {
  record $name $args
}

foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
    all_registers} {
  interp alias {} $name {} query $name
}

set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups set_clock_sense}
set plain_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_driving_cell set_load set_input_transition
  set_timing_derate set_max_transition set_max_capacitance set_max_fanout group_path}
foreach name [concat $exception_commands $plain_commands] {
  interp alias {} $name {} recorded $name
}

# The sign-off procedures turn a budget into a delay against a reference
# register. Here the same call marks the delay for a written number.
proc at_mean_arrival {clock} {
  return [list -clock $clock -mean_arrival $clock]
}

proc mean_clock_arrival {args} {
  error "mean_clock_arrival: only at_mean_arrival can be written as a number"
}

proc port_delay {direction arguments} {
  set name set_${direction}_delay
  set words {}
  set clock ""
  set side ""
  set delay ""
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -mean_arrival {
        incr i
        set clock [lindex $arguments $i]
      }
      -reference_pin {
        error "$name: -reference_pin has no written number"
      }
      -clock {
        lappend words $word [lindex $arguments [incr i]]
      }
      -max - -min {
        if {$side ne ""} {
          error "$name: both -max and -min"
        }
        set side [string range $word 1 end]
        lappend words $word
      }
      default {
        if {$delay eq "" && [string is double -strict $word]} {
          set delay [llength $words]
        }
        lappend words $word
      }
    }
  }
  if {$clock ne ""} {
    if {$side eq ""} {
      error "$name: a delay against the mean arrival needs -max or -min"
    }
    if {$delay eq ""} {
      error "$name: no delay value"
    }
    lset words $delay [budget $direction $side $clock [lindex $words $delay]]
  }
  record $name $words
}

proc set_input_delay {args} {
  port_delay input $args
}

proc set_output_delay {args} {
  port_delay output $args
}

# Constraint files source each other from their own folder. The sign-off
# procedures are left out, and any other file is refused.
rename source tcl_source
proc source {path} {
  global constraint_dir signoff_sdc
  set path [file normalize $path]
  if {$path eq $signoff_sdc} {
    return
  }
  if {[file dirname $path] ne $constraint_dir} {
    error "$path: a constraint file outside [file tail $constraint_dir]"
  }
  uplevel #0 [list tcl_source $path]
}

uplevel #0 [list source $source_sdc]

# SOURCE COMMENTS
set file_lines [dict create]
proc lines_of {path} {
  global file_lines
  if {![dict exists $file_lines $path]} {
    set handle [open $path]
    dict set file_lines $path [split [read $handle] \n]
    close $handle
  }
  return [dict get $file_lines $path]
}

proc is_section {text} {
  return [regexp {^# [A-Z][A-Z0-9 ,/]*$} [string trim $text]]
}

set command_lines [dict create]
foreach command $commands {
  dict set command_lines [lindex $command 0],[lindex $command 1] 1
}

# The comment that belongs to a command stands right above it, or above the
# loop or condition that holds it. A blank line, a closing brace or another
# command ends the search.
proc comment_above {path line} {
  global command_lines
  set lines [lines_of $path]
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {$text eq "" || [string match "\}*" $text] || [dict exists $command_lines $path,[expr {$index + 1}]]} {
      return {}
    }
    if {[string match "#*" $text]} {
      break
    }
    incr index -1
  }
  set block {}
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {![string match "#*" $text] || [is_section $text]} {
      break
    }
    set block [linsert $block 0 $text]
    incr index -1
  }
  return [list [expr {$index + 2}] $block]
}

proc section_above {path line} {
  set lines [lines_of $path]
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    if {[is_section [lindex $lines $index]]} {
      return [list $index [string trim [lindex $lines $index]]]
    }
  }
  return {}
}

# DELIVERED CONSTRAINTS
proc write_constraints {path keep_drivers} {
  global commands exception_commands mode corner layout source_sdc arrivals registers
  set out [open $path w]
  puts $out "# rob_rx constraints of mode $mode at the $corner corner for the routed layout $layout,"
  puts $out "# written by make views from [file tail $source_sdc] and the files it sources, with loops and"
  puts $out "# conditions unrolled."
  if {!$keep_drivers} {
    puts $out "# This copy is for the timing models. It has no set_driving_cell, because a driver on a clock"
    puts $out "# port would be counted into every arc of the model."
  }
  puts $out "#"
  puts $out "# PORT BUDGET ORIGIN"
  puts $out "# Every port budget counts from the mean clock arrival at the registers of its clock. The"
  puts $out "# arrivals below were read at the $corner corner alone, on the routed layout with its extracted"
  puts $out "# parasitics and the source constraints of mode func (propagated clocks, driving cells and"
  puts $out "# derates), as the rising-edge clock arrival at every register clock pin of the clock, averaged"
  puts $out "# over the registers. SRAM clock pins and clock gates are left out. Each -max delay takes the"
  puts $out "# late mean and each -min delay the early mean, as the timer takes a reference register's"
  puts $out "# arrival for setup and for hold. An input delay is the budget plus that arrival, and an output"
  puts $out "# delay the budget less it. Mode shift has the same clock tree and takes the same arrivals."
  puts $out "# The numbers hold for setup and hold at the $corner corner only. Times in ps."
  puts $out "#"
  puts $out [format "#   %-9s %9s %7s %7s" clock registers early late]
  foreach clock [lsort [dict keys $arrivals]] {
    lassign [dict get $arrivals $clock] early late
    puts $out [format "#   %-9s %9d %7.1f %7.1f" $clock [dict get $registers $clock] $early $late]
  }
  set section {}
  set commented [dict create]
  foreach command $commands {
    lassign $command file line name text
    if {!$keep_drivers && $name eq "set_driving_cell"} {
      continue
    }
    set header [section_above $file $line]
    if {[llength $header] && "$file,[lindex $header 0]" ne $section} {
      set section "$file,[lindex $header 0]"
      puts $out ""
      puts $out [lindex $header 1]
    }
    set comment [comment_above $file $line]
    if {$name in $exception_commands && ![llength $comment]} {
      error "$file:$line: $name has no written reason above it"
    }
    if {[llength $comment]} {
      lassign $comment start block
      if {$name in $exception_commands || ![dict exists $commented $file,$start]} {
        foreach text_line $block {
          puts $out $text_line
        }
        dict set commented $file,$start 1
      }
    }
    puts $out $text
  }
  puts $out ""
  puts $out "# PROPAGATED CLOCKS"
  puts $out "# The clock tree is built, and the port delays above count from its arrivals."
  puts $out "set_propagated_clock \[all_clocks\]"
  close $out
}

write_constraints $output.new 1
write_constraints $model_output.new 0
file rename -force $output.new $output
file rename -force $model_output.new $model_output
