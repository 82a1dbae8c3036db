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
# Frozen with the RTL. The die is an L with the southwest quarter left to the
# PHY, and the core is the die less a margin of four rows.
set die_width 223.668
set die_height 222.480
set notch_width 111.834
set notch_height 111.240
set row_height 0.27
set margin [expr {4 * $row_height}]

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

set core_height [expr {$die_height - 2 * $margin}]
set core_l_area [expr {($die_width - 2 * $margin) * $core_height - $notch_width * $notch_height}]

# MACRO COLUMNS
# Frozen with the outline. The left column stands on the notch's east edge and
# the channel between the columns is 18.252 um wide. A halo of 2 um keeps rows
# off the strip along each macro edge where the router drops from the M4 pins
# to M5.
set channel 18.252
set halo 2.0
set line_master [[ord::get_db] findMaster fakeram7_256x256]
set header_master [[ord::get_db] findMaster fakeram_256x64]
set line_width [um [$line_master getWidth]]
set line_height [um [$line_master getHeight]]
set header_height [um [$header_master getHeight]]

set left_x [expr {$notch_width + $margin}]
set right_x [expr {$left_x + $line_width + $channel}]
set east_strip [expr {$die_width - $margin - $right_x - $line_width}]
set top_y [expr {$die_height - $margin - $line_height}]
set bottom_y $margin
set middle_y [expr {($die_height - $header_height) / 2.0}]

# FIT
# The outline no longer moves with the netlist, so a netlist that has grown
# past the ceilings stops here rather than in placement or repair.
set utilization_ceiling 57.0
set channel_ceiling 65.0
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]
set buffer_area [expr {[um [[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth]] * $row_height}]
set channel_cells [expr {$store_area + 5 * $macro_inputs * $buffer_area}]
set channel_fill [expr {100.0 * $channel_cells / (($channel - 2 * $halo) * $core_height)}]
if {$utilization > $utilization_ceiling} {
  error [format "floorplan: utilization %.1f %% over the ceiling of %.1f %%, the netlist no longer fits the outline" \
    $utilization $utilization_ceiling]
}
if {$channel_fill > $channel_ceiling} {
  error [format "floorplan: channel fill %.1f %% over the ceiling of %.1f %%, the store no longer fits the channel" \
    $channel_fill $channel_ceiling]
}

# MACROS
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
# Every pin has a fixed place on its edge, from the outline and the order of
# its group, so the abstract stays the same whatever the netlist. Neighbours
# alternate between two layers of the same direction.
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc place_pin_row {names edge start end layers} {
  global die_width die_height
  set step [expr {double($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location $location \
      -force_to_die_boundary
    incr index
  }
}

# Lanes on the west edge above the notch, lane 0 at the top, each in a band
# of its own with its clock and reset in the middle of its data pins.
set corner_gap 2.0
set lane_band [expr {($die_height - $notch_height - 2 * $corner_gap) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set data [bits rx_data$lane 64]
  set names [concat [lrange $data 0 31] rx_clk$lane rx_rst_n$lane [lrange $data 32 63]]
  set band_top [expr {$die_height - $corner_gap - $lane * $lane_band}]
  place_pin_row $names west $band_top [expr {$band_top - $lane_band}] {M4 M6}
}

# Scan, registers and resets on the north edge over the northwest quarter,
# west to east.
set north_names [concat [bits scan_in 20] [bits scan_out 20] scan_en \
  [bits s_axi_awaddr 12] s_axi_awvalid s_axi_awready \
  [bits s_axi_wdata 32] [bits s_axi_wstrb 4] s_axi_wvalid s_axi_wready \
  [bits s_axi_bresp 2] s_axi_bvalid s_axi_bready \
  cfg_clk cfg_rst_n \
  [bits s_axi_araddr 12] s_axi_arvalid s_axi_arready \
  [bits s_axi_rdata 32] [bits s_axi_rresp 2] s_axi_rvalid s_axi_rready \
  core_rst_n]
place_pin_row $north_names north $corner_gap $notch_width {M5 M7}

# core_clk enters over the channel, the middle of its registers. From the
# northwest quarter the root wire ran about 120 um and its slew, which is
# the wire's and so the same at every corner, went over the clock-path limit.
set channel_middle [expr {$left_x + $line_width + $channel / 2.0}]
place_pin -pin_name core_clk -layer M7 -location [list $channel_middle $die_height] -force_to_die_boundary

# The output bus on the east edge over 160 um at mid height, bit 0 at the
# bottom, with the handshake in the middle.
set out_span 160.0
set out_data [bits out_data 576]
set out_names [concat [lrange $out_data 0 287] out_valid out_ready [lrange $out_data 288 575]]
set out_low [expr {($die_height - $out_span) / 2.0}]
place_pin_row $out_names east $out_low [expr {$out_low + $out_span}] {M4 M6}

set unplaced {}
foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no place on an edge, the first [lindex $unplaced 0]"
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# REPORT
set utilization_target $::env(CORE_UTILIZATION)
set report [open $results/floorplan.rpt w]
puts $report [format "die box           %.3f x %.3f um" $die_width $die_height]
puts $report [format "notch             %.3f x %.3f um" $notch_width $notch_height]
puts $report [format "core L area       %.1f um2" $core_l_area]
puts $report [format "cell area         %.1f um2" $cell_area]
puts $report [format "macro area        %.1f um2" $macro_area]
puts $report [format "utilization       %.1f %% (target %s %%, ceiling %.1f %%)" \
  $utilization $utilization_target $utilization_ceiling]
puts $report [format "store cell area   %.1f um2" $store_area]
puts $report [format "channel           %.3f um" $channel]
puts $report [format "channel fill      %.1f %% (ceiling %.1f %%)" $channel_fill $channel_ceiling]
puts $report [format "east strip        %.3f um" $east_strip]
puts $report [format "halo              %.3f um" $halo]
close $report

write_stage floorplan
