source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
set flop_area 0.0
set store_flop_area 0.0
set macro_inputs 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr macro_inputs
      }
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFF* [$master getName]]} {
    set flop_area [expr {$flop_area + $area}]
    if {[string match u_store.* [$inst getName]]} {
      set store_flop_area [expr {$store_flop_area + $area}]
    }
  }
}
if {[llength $macros] != 6} {
  error "expected six SRAM macros, found [llength $macros]"
}

# Synthesis keeps hierarchical names on registers only, so the store's logic
# is its registers' area times the design's ratio of cell area to register
# area.
set store_area [expr {$store_flop_area * $cell_area / $flop_area}]

# OUTLINE
# The die is an L: a box of the architecture's aspect with the southwest
# quarter left to the PHY. The core is the die less a margin of four rows, and
# its area is what the utilization target asks for.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect [expr {224.0 / 232.0}]
set site_width 0.054
set row_height 0.27
set margin [expr {4 * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# core area = (W - 2m)(aW - 2m) - aW^2/4, solved for the die width W
set qa [expr {0.75 * $aspect}]
set qb [expr {-2.0 * $margin * (1.0 + $aspect)}]
set qc [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]
set die_height [expr {$aspect * $die_width}]

# MACRO COLUMNS
# Each column stacks a line macro, a header macro and a line macro. Between
# two macros lie their halos and at least four rows, whose rails tie the grid
# of the west part, the channel and the east strip together, since the power
# grid's M8 straps stop at the macros. A die too short for that is made
# taller at the same area.
foreach inst $macros {
  set master [$inst getMaster]
  set size([$master getName]) [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign $size(fakeram7_256x256) line_width line_height
lassign $size(fakeram_256x64) header_width header_height

# A halo of 2 um on every side keeps rows, and so cells, off the strip along
# each macro edge where the router drops from the M4 pins to M5.
set halo 2.0
set stack_height [expr {2 * $line_height + $header_height + 2 * (2 * $halo + 4 * $row_height)}]
if {$die_height - 2 * $margin < $stack_height} {
  set die_height [expr {$stack_height + 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  set die_width [expr {($core_area + 2 * $margin * $core_height) / ($core_height - $die_height / 4.0)}]
}

# The notch corner sits on the site and row grid, so every core edge does too.
set notch_width [expr {ceil($die_width / 2.0 / $site_width) * $site_width}]
set notch_height [expr {ceil($die_height / 2.0 / $row_height) * $row_height}]
set die_width [expr {2 * $notch_width}]
set die_height [expr {2 * $notch_height}]

set die_polygon [list \
  $notch_width 0 $die_width 0 $die_width $die_height \
  0 $die_height 0 $notch_height $notch_width $notch_height]
set core_polygon [list \
  [expr {$notch_width + $margin}] $margin \
  [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}] \
  $margin [expr {$die_height - $margin}] \
  $margin [expr {$notch_height + $margin}] \
  [expr {$notch_width + $margin}] [expr {$notch_height + $margin}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
load_constraints

set core_l_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) - $notch_width * $notch_height}]

# CHANNEL
# The channel between the columns holds the store's own logic (write
# registers, group muxes, accept check and scanner) at the target utilization,
# with room for five buffers on every macro input, and a halo on each side.
set buffer_area [expr {[um [[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth]] * $row_height}]
set channel_cells [expr {$store_area + 5 * $macro_inputs * $buffer_area}]
set core_height [expr {$die_height - 2 * $margin}]
set channel [expr {$channel_cells / ($utilization * $core_height) + 2 * $halo}]
set channel [expr {ceil($channel / $site_width) * $site_width}]

# The left column stands on the notch's east edge. The strip east of the right
# column keeps the output FIFO next to the out pins, and needs rows of 14 um or
# more to get taps.
set left_x [expr {$notch_width + $margin}]
set right_x [expr {$left_x + $line_width + $channel}]
set east_strip [expr {$die_width - $margin - $right_x - $line_width}]
if {$east_strip < 14.0 + $halo} {
  error "east strip of [format %.1f $east_strip] um is too narrow for tapped rows"
}

set top_y [expr {$die_height - $margin - $line_height}]
set bottom_y $margin
set middle_y [expr {($die_height - $header_height) / 2.0}]

# Group 0 line macros face each other at the top, group 1 at the bottom, the
# headers in the middle. The left column is mirrored so that its pins, all on
# the left edge of the macro, face the channel too, and its narrower header
# stands against the channel.
set slots {
  g0_line_lo left top    g0_line_hi right top
  g0_header  left middle g1_header  right middle
  g1_line_lo left bottom g1_line_hi right bottom
}
foreach {role column row} $slots {
  set matches [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] "\\.${role}\\.u_ram\$"]
  if {[llength $matches] != 1} {
    error "macro for $role: found [llength $matches]"
  }
  set name [lindex $matches 0]
  set width [um [[[$block findInst $name] getMaster] getWidth]]
  set x [expr {$column eq "left" ? $left_x + $line_width - $width : $right_x}]
  set y [set ${row}_y]
  set orient [expr {$column eq "left" ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# PINS
# Lane pins stand on the west edge above the notch, lane 0 at the top, each
# lane in its own band with its clock in the middle of its data pins.
set pin_gap 2.0
set lane_band [expr {($die_height - $notch_height - 2 * $pin_gap) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "rx_data${lane}\[$bit\]"
  }
  lappend names rx_clk$lane rx_rst_n$lane
  for {set bit 32} {$bit < 64} {incr bit} {
    lappend names "rx_data${lane}\[$bit\]"
  }
  set band_top [expr {$die_height - $pin_gap - $lane * $lane_band}]
  set step [expr {$lane_band / [llength $names]}]
  set index 0
  foreach name $names {
    set y [expr {$band_top - ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
    incr index
  }
}

# Registers, clocks, resets and scan come in from the north.
set north_ports [get_ports {s_axi_* core_clk cfg_clk core_rst_n cfg_rst_n scan_*}]
set_io_pin_constraint -pin_names $north_ports -region top:*

# The output bus leaves east at mid height, three M4 tracks a pin.
set out_ports [get_ports out_*]
set out_span [expr {[llength $out_ports] * 3 * 0.048}]
set out_low [expr {($die_height - $out_span) / 2.0}]
set out_high [expr {($die_height + $out_span) / 2.0}]
set_io_pin_constraint -pin_names $out_ports -region right:${out_low}-${out_high}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $pin_gap

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# REPORT
set report [open $results/floorplan.rpt w]
puts $report [format "die box           %.3f x %.3f um" $die_width $die_height]
puts $report [format "notch             %.3f x %.3f um" $notch_width $notch_height]
puts $report [format "core L area       %.1f um2" $core_l_area]
puts $report [format "cell area         %.1f um2" $cell_area]
puts $report [format "macro area        %.1f um2" $macro_area]
puts $report [format "utilization       %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]
puts $report [format "store cell area   %.1f um2" $store_area]
puts $report [format "channel           %.3f um" $channel]
puts $report [format "east strip        %.3f um" $east_strip]
puts $report [format "halo              %.3f um" $halo]
close $report

write_stage floorplan
