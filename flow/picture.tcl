set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# MACRO NAMES
# Short names as in the placement sketch, written over each macro. The
# derivative with 256 x 128 line macros holds each line half in two macros,
# a and b, in columns half as wide, so its names are smaller.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block findInst u_store.g0_line_lo.u_ram0] ne "NULL"} {
  set macro_roles {
    g0_line_lo.u_ram0 A0a g0_line_lo.u_ram1 A0b g0_line_hi.u_ram0 B0a g0_line_hi.u_ram1 B0b
    g0_header.u_ram H0 g1_header.u_ram H1
    g1_line_lo.u_ram0 A1a g1_line_lo.u_ram1 A1b g1_line_hi.u_ram0 B1a g1_line_hi.u_ram1 B1b
  }
  set label_size 18
} else {
  set macro_roles {
    g0_line_lo.u_ram A0 g0_line_hi.u_ram B0 g0_header.u_ram H0 g1_header.u_ram H1
    g1_line_lo.u_ram A1 g1_line_hi.u_ram B1
  }
  set label_size 28
}
set macro_labels {}
foreach {role label} $macro_roles {
  set inst [$block findInst u_store.$role]
  if {$inst eq "NULL"} {
    error "picture: no macro u_store.$role"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend macro_labels $label $x $y
}

# CHANGED NETS AND USED CELLS
# PICTURE_NETS and PICTURE_USED each name a file with one net or instance a
# line. The nets are highlighted in magenta and the instances in red.
proc read_names {variable kind} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return {}
  }
  set channel [open $::env($variable)]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[[ord::get_db_block] find$kind $name] eq "NULL"} {
      error "picture: no [dict get {Net net Inst instance} $kind] $name in the layout, named in $::env($variable)"
    }
    lappend names $name
  }
  close $channel
  if {[llength $names] == 0} {
    error "picture: $::env($variable) names nothing"
  }
  return $names
}
set marked_nets [read_names PICTURE_NETS Net]
set used_instances [read_names PICTURE_USED Inst]

# SPARE GROUPS
# Where PICTURE_SPARES gives the spares' name prefix, each group is marked at
# the centre of its cells and the spares are highlighted. A group that holds a
# used instance is marked in red.
set spare_prefix [expr {[info exists ::env(PICTURE_SPARES)] ? $::env(PICTURE_SPARES) : ""}]
set spare_labels {}
if {$spare_prefix ne ""} {
  set groups [dict create]
  set used_groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(g\\d+)_" [$inst getName] -> group]} {
      set box [$inst getBBox]
      dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[lsearch -exact $used_instances [$inst getName]] >= 0} {
        dict set used_groups $group 1
      }
    }
  }
  if {[dict size $groups] == 0} {
    error "picture: no spare cells named ${spare_prefix}*"
  }
  dict for {group places} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $places {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $places] / 2}]
    set color [expr {[dict exists $used_groups $group] ? "red" : "yellow"}]
    lappend spare_labels [expr {$sum_x / $count}] [expr {$sum_y / $count}] $color
  }
}

# VIEW
# Labels need the window, so the image is drawn in it and the window closes
# once the image is saved. Routing, supplies, fill and taps are left out, so
# that cells, macros and the pins on the edges show.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/Segments" visible false
  gui::set_display_controls "Shape Types/Routing/Vias" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  foreach {label x y} $macro_labels {
    add_label -position [list $x $y] -anchor center -size $label_size -color white $label
  }
  if {$spare_prefix ne ""} {
    select -type Inst -name "${spare_prefix}*" -highlight 0
    foreach {x y color} $spare_labels {
      add_label -position [list $x $y] -anchor center -size 18 -color $color "S"
    }
  }
  foreach name $marked_nets {
    gui::highlight_net $name 3
  }
  foreach name $used_instances {
    gui::highlight_inst $name 4
  }
  gui::fit
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false

if {![file exists $::env(PICTURE_PNG)]} {
  error "picture: no image written to $::env(PICTURE_PNG)"
}
