set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# MACRO NAMES
# Short names as in the placement sketch, written over each macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_labels {}
foreach {role label} {
  g0_line_lo A0 g0_line_hi B0 g0_header H0 g1_header H1 g1_line_lo A1 g1_line_hi B1
} {
  set inst [$block findInst u_store.$role.u_ram]
  if {$inst eq "NULL"} {
    error "picture: no macro u_store.$role.u_ram"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend macro_labels $label $x $y
}

# SPARE GROUPS
# Where PICTURE_SPARES gives the spares' name prefix, each group is marked at
# the centre of its cells and the spares are highlighted.
set spare_prefix [expr {[info exists ::env(PICTURE_SPARES)] ? $::env(PICTURE_SPARES) : ""}]
set spare_labels {}
if {$spare_prefix ne ""} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(g\\d+)_" [$inst getName] -> group]} {
      set box [$inst getBBox]
      dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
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
    lappend spare_labels [expr {$sum_x / $count}] [expr {$sum_y / $count}]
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
    add_label -position [list $x $y] -anchor center -size 28 -color white $label
  }
  if {$spare_prefix ne ""} {
    select -type Inst -name "${spare_prefix}*" -highlight 0
    foreach {x y} $spare_labels {
      add_label -position [list $x $y] -anchor center -size 18 -color yellow "S"
    }
  }
  gui::fit
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false

if {![file exists $::env(PICTURE_PNG)]} {
  error "picture: no image written to $::env(PICTURE_PNG)"
}
