source [file join [file dirname [info script]] corners.tcl]

read_db $results/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $results/spares.rpt

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# GROUP CONTENT
# Gates of the kinds that a metal fix reaches for, in the design's own
# thresholds, with two flops and the tie cell that holds every input low.
# The flops are DFFHQNx1, not the scan flop: the scan stitch takes every
# SDFH cell into a chain and stops on one whose clock comes from no port.
set group_content {
  tielo TIELOx1_ASAP7_75t_R  1
  inv   INVx1_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    1
  nand2 NAND2x1_ASAP7_75t_R  1
  nor2  NOR2x1_ASAP7_75t_R   1
  and2  AND2x2_ASAP7_75t_R   1
  and3  AND3x1_ASAP7_75t_R   1
  or2   OR2x2_ASAP7_75t_R    1
  aoi21 AOI21x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R  1
  aoi22 AOI22x1_ASAP7_75t_R  1
  oai22 OAI22x1_ASAP7_75t_R  1
  ao22  AO22x1_ASAP7_75t_R   1
  ao32  AO32x1_ASAP7_75t_R   1
  xor2  XOR2x2_ASAP7_75t_R   1
  xnor2 XNOR2x2_ASAP7_75t_R  1
  dff   DFFHQNx1_ASAP7_75t_L 2
}
set spare_reach 30.0           ;# um, cell centre to group centre
set spare_spread 5.0           ;# um, spare centre to its group centre
set tile_count 6               ;# tiles along each side of the core box
set least_row_share 0.1        ;# of a tile's area, below which it gets no group

foreach {kind master_name count} $group_content {
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
    error "spares: no master $master_name"
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the placed design already holds [$inst getName]"
  }
}

# ROWS
# The floorplan cut the rows around the notch, the macros and their halos,
# so the row area is where standard cells may stand.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set core_y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set core_x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
set core_y1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]

# GROUP SITES
# The core box is cut into tiles, and each tile with enough rows in it gets a
# group at the centre of its row area, moved onto the nearest row. A tile that
# is mostly notch or macro is left to its neighbours.
set tile_x [expr {($core_x1 - $core_x0) / $tile_count}]
set tile_y [expr {($core_y1 - $core_y0) / $tile_count}]
set sites {}
for {set row_index 0} {$row_index < $tile_count} {incr row_index} {
  for {set column 0} {$column < $tile_count} {incr column} {
    set x0 [expr {$core_x0 + $column * $tile_x}]
    set x1 [expr {$x0 + $tile_x}]
    set y0 [expr {$core_y0 + $row_index * $tile_y}]
    set y1 [expr {$y0 + $tile_y}]
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    set pieces {}
    foreach row $rows {
      lassign $row row_x0 row_y0 row_x1 row_y1
      set middle_y [expr {($row_y0 + $row_y1) / 2.0}]
      if {$middle_y < $y0 || $middle_y >= $y1} {
        continue
      }
      set left [expr {max($row_x0, $x0)}]
      set right [expr {min($row_x1, $x1)}]
      if {$right <= $left} {
        continue
      }
      set piece [expr {($right - $left) * ($row_y1 - $row_y0)}]
      set area [expr {$area + $piece}]
      set sum_x [expr {$sum_x + $piece * ($left + $right) / 2.0}]
      set sum_y [expr {$sum_y + $piece * $middle_y}]
      lappend pieces [list $left $middle_y $right]
    }
    if {$area < $least_row_share * $tile_x * $tile_y} {
      continue
    }
    set centre_x [expr {$sum_x / $area}]
    set centre_y [expr {$sum_y / $area}]
    set best ""
    set best_distance 1e9
    foreach piece $pieces {
      lassign $piece left middle_y right
      set margin [expr {min(2.0, ($right - $left) / 2.0)}]
      set x [expr {min(max($centre_x, $left + $margin), $right - $margin)}]
      set distance [expr {hypot($x - $centre_x, $middle_y - $centre_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $middle_y]
      }
    }
    lappend sites $best
  }
}
puts "spares: [llength $sites] groups on a grid of $tile_count x $tile_count tiles of\
  [format %.1f $tile_x] x [format %.1f $tile_y] um"

# SPARE CELLS
# Every cell of a group starts at its site and the legalizer spreads them over
# the free sites around it. Every input is tied to the group's tie cell and
# every output but the tie's is left open.
set group_names {}
set spares {}
set spare_gates {}
set tie_nets {}
for {set group 0} {$group < [llength $sites]} {incr group} {
  set group_name [format "spare_g%02d" $group]
  lappend group_names $group_name
  lassign [lindex $sites $group] site_x site_y
  set tie_net [odb::dbNet_create $block ${group_name}_tie]
  lappend tie_nets [$tie_net getName]
  foreach {kind master_name count} $group_content {
    set master [[ord::get_db] findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${group_name}_${kind}_$index]
      $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($site_y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend spares $inst
      if {![string match DFF* $master_name]} {
        lappend spare_gates [$inst getName]
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && ([$mterm getIoType] eq "INPUT" || $kind eq "tielo")} {
          $iterm connect $tie_net
        }
      }
    }
  }
}
puts "spares: [llength $spares] cells, [expr {[llength $spares] - [llength $spare_gates]}] of them flops"

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# LEGALIZE
# The placed design stays where it is: its cells are locked while the spare
# cells are legalized and unlocked after, and every move is counted.
set start [clock milliseconds]
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}
check_placement
puts "spares: legalized in [elapsed $start] s, $moved other cells moved"
if {$moved > 0} {
  error "spares: $moved cells of the placed design moved"
}

# GROUP CENTRES
set centres {}
set group_sizes {}
foreach group_name $group_names {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $spares {
    if {[string match ${group_name}_* [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
      set sum_y [expr {$sum_y + [um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
      incr count
    }
  }
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  lappend group_sizes $count
}

# SPREAD
# Each spare stays close to its group's centre, so that the distance rule
# holds for every cell of the group and not only for its centre.
set widest 0.0
foreach inst $spares {
  regexp {^(spare_g\d+)_} [$inst getName] -> group_name
  lassign [lindex $centres [lsearch -exact $group_names $group_name]] centre_x centre_y
  set box [$inst getBBox]
  set distance [expr {hypot([um [expr {[$box xMin] + [$box xMax]}]] / 2.0 - $centre_x,
    [um [expr {[$box yMin] + [$box yMax]}]] / 2.0 - $centre_y)}]
  set widest [expr {max($widest, $distance)}]
}
if {$widest > $spare_spread} {
  error [format "spares: a spare lies %.1f um from its group centre, over %.0f um" $widest $spare_spread]
}

# The spares keep their places in the later stages, whose legalization moves
# only cells that are merely placed.
foreach inst $spares {
  $inst setPlacementStatus FIRM
}

# REACH
# Every standard cell of the design, taps left out, to its nearest group.
set farthest 0.0
set farthest_cell ""
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match spare_* [$inst getName]]} {
    continue
  }
  incr cell_count
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest 1e9
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
puts [format "spares: largest distance to a group %.1f um (%s)" $farthest $farthest_cell]
if {$farthest > $spare_reach} {
  error [format "spares: %s is %.1f um from the nearest group, over %.0f um" $farthest_cell $farthest $spare_reach]
}

# HOLD
# Repair and resizing leave the gates and the tie nets alone. Without the
# mark on its net, repair would give every tied input a tie cell of its own.
# The flops stay unmarked, so that a fix which puts one on a clock does not
# stop the tree builder there. Until then their tied clock pins keep them off
# every tree, and the later stages bar every DFF cell from repair, so none of
# them is resized.
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets $tie_nets]

# REPORT
set out [open $report w]
puts $out [format "spare cells %d in %d groups, prefix spare_, %.2f %% of the placed standard cells" \
  [llength $spares] [llength $group_names] [expr {100.0 * [llength $spares] / $cell_count}]]
puts $out [format "distance rule %.0f um from every standard cell centre to the nearest group centre" $spare_reach]
puts $out [format "largest distance %.1f um over %d standard cells (%s)" $farthest $cell_count $farthest_cell]
puts $out [format "largest distance of a spare from its group centre %.1f um, at most %.0f um" $widest $spare_spread]
puts $out "other cells moved by legalization $moved"
puts $out ""
puts $out [format "%-22s %5s %7s %9s" master count um2 total_um2]
set total_area 0.0
foreach {kind master_name count} $group_content {
  set master [[ord::get_db] findMaster $master_name]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cells [expr {$count * [llength $group_names]}]
  set total_area [expr {$total_area + $cells * $area}]
  puts $out [format "%-22s %5d %7.4f %9.3f" $master_name $cells $area [expr {$cells * $area}]]
}
puts $out [format "%-22s %5d %7s %9.3f" total [llength $spares] "" $total_area]
puts $out ""
puts $out [format "%-10s %8s %8s %8s %8s %6s" group site_x site_y centre_x centre_y cells]
foreach group_name $group_names site $sites centre $centres size $group_sizes {
  puts $out [format "%-10s %8.2f %8.2f %8.2f %8.2f %6d" $group_name {*}$site {*}$centre $size]
}
close $out

write_stage spares

# MARKS READ BACK
# The session is cleared and the written database read again, so that a mark
# that the database does not keep shows here and not in a later stage.
set gate_count [llength $spare_gates]
ord::clear
read_db $results/spares.odb
set marked 0
set marked_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || ![$inst isDoNotTouch]} {
    continue
  }
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr marked_flops
  } else {
    incr marked
  }
}
set marked_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match spare_* [$net getName]] && [$net isDoNotTouch]} {
    incr marked_nets
  }
}
set out [open $report a]
puts $out ""
puts $out "dont_touch read back from spares.odb: $marked gates of $gate_count, $marked_flops flops,\
  $marked_nets tie nets of [llength $tie_nets]"
close $out
puts "spares: spares.odb marks $marked gates of $gate_count, $marked_flops flops and $marked_nets tie nets"
if {$marked != $gate_count || $marked_flops != 0 || $marked_nets != [llength $tie_nets]} {
  error "spares: the marks did not survive in spares.odb"
}
