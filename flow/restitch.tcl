source [file join [file dirname [info script]] stitch.tcl]

# Flops on one leaf net of a built tree get their clock within a few ps of
# each other, so a scan link between them needs no hold buffer. The chains
# stitched at placement are taken apart and stitched again leaf by leaf.
proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Nearest neighbour walk through a leaf's flops, from the flop nearest to
# the end of the walk so far.
proc walk_leaf {flops x y} {
  set walk {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [location [lindex $flops $index]] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $flops $best]
    lappend walk $inst
    lassign [location $inst] x y
    set flops [lreplace $flops $best $best]
  }
  return $walk
}

proc restitch_scan_chains {report_file} {
  global chain_count chain_limit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # CHAIN ENDS
  # The ports keep their buffers. A chain starts on the net that carries
  # scan_in to the first flop, and ends on the input of the buffer in front of
  # scan_out.
  set heads [dict create]
  set tails [dict create]
  set kept {}
  for {set port_index 0} {$port_index < $chain_count} {incr port_index} {
    set scan_in [$block findBTerm "scan_in\[$port_index\]"]
    set scan_out [$block findBTerm "scan_out\[$port_index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: no port scan_in\[$port_index\] or scan_out\[$port_index\]"
    }
    set net [$scan_in getNet]
    while {1} {
      lappend kept [$net getName]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        error "scan: net [$net getName] from scan_in\[$port_index\] has [llength $loads] loads"
      }
      set load [lindex $loads 0]
      if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
        break
      }
      if {![is_repeater [[[$load getInst] getMaster] getName]]} {
        error "scan: scan_in\[$port_index\] reaches [[$load getInst] getName] before a flop"
      }
      set net [[[$load getInst] findITerm Y] getNet]
    }
    dict set heads $port_index $net
    set driver [driver_of [$scan_out getNet]]
    if {$driver eq "" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
      error "scan: scan_out\[$port_index\] has no buffer"
    }
    dict set tails $port_index [[$driver getInst] findITerm A]
  }

  # UNSTITCH
  # Every scan input and chain end is taken off its net. A repeater left with
  # no load is removed with its net.
  set old_nets {}
  set domains [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend old_nets [[$scan_input getNet] getName]
    }
    $scan_input disconnect
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
      error "scan: no clock port found behind [$inst getName]"
    }
    dict set domains [$inst getName] $domain
    dict lappend members $domain $inst
  }
  dict for {port_index tail} $tails {
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
  }
  set removed 0
  # A net may go with the cone of another, so each is found again by name.
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $name in $kept} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      set driver [driver_of $net]
      if {$driver ne "" && [is_repeater [[[$driver getInst] getMaster] getName]]} {
        remove_dead_cone $net
        incr removed
      }
    }
  }

  # ORDER BY LEAF
  # A domain's leaf nets are walked by their flops' mean location in bands of
  # 10 um, alternately west to east and east to west, and each leaf's flops
  # one after another. The walk is cut into the domain's chains.
  set band [expr {10.0 * $dbu}]
  set report [open $report_file w]
  puts $report "chain domain flops first last"
  set links 0
  set leaf_links 0
  foreach name [dict keys $::scan_chains] {
    set leaves [dict create]
    foreach inst [dict get $members $name] {
      dict lappend leaves [[leaf_net $inst] getName] $inst
    }
    set keyed {}
    dict for {leaf flops} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $flops {
        lassign [location $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $flops]}]
      set y [expr {$sum_y / [llength $flops]}]
      set row [expr {int($y / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
    }
    set walk {}
    set x 0
    set y 0
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      set leaf_walk [walk_leaf [dict get $leaves [lindex $item 2]] $x $y]
      lassign [location [lindex $leaf_walk end]] x y
      lappend walk {*}$leaf_walk
    }

    set ports [dict get $::scan_chains $name]
    set count [llength $ports]
    set size [expr {int(ceil(double([llength $walk]) / $count))}]
    if {$size > $chain_limit} {
      error "scan: chains of $size flops in $name, over $chain_limit"
    }
    for {set part 0} {$part < $count} {incr part} {
      set port_index [lindex $ports $part]
      set chain [lrange $walk [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      if {[llength $chain] == 0} {
        error "scan: empty chain in $name"
      }

      # The last flop may not be a synchroniser's first stage: the nearest
      # flop before it that is not takes its place at the end.
      for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $chain $index] $domains]} {
          break
        }
      }
      if {$index < 0} {
        error "scan: chain in $name holds only synchroniser first stages"
      }
      set last [lindex $chain $index]
      set chain [linsert [lreplace $chain $index $index] end $last]

      # STITCH
      set net [dict get $heads $port_index]
      set previous ""
      foreach inst $chain {
        [$inst findITerm SI] connect $net
        if {$previous ne ""} {
          incr links
          if {[leaf_net $previous] eq [leaf_net $inst]} {
            incr leaf_links
          }
        }
        set net [output_net $inst]
        set previous $inst
      }
      [dict get $tails $port_index] connect $net
      puts $report "$port_index $name [llength $chain] [[lindex $chain 0] getName] [$last getName]"
    }
  }
  close $report
  puts "scan: [dict size $domains] flops stitched again, $leaf_links of $links links within one leaf net, $removed dead nets removed"
}
