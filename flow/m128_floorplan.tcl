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
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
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
if {[llength $macros] != 10} {
  error "expected ten SRAM macros, found [llength $macros]"
}
set store_area [expr {$store_flop_area * $cell_area / $flop_area}]

# OUTLINE
# Release 1.2's, which the chip keeps for this block.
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
# Four columns of 256 x 128 macros stand in the east half, in two pairs. The
# columns of a pair face each other across a channel, the western one
# mirrored, since every pin is on the macro's west edge. Each channel takes
# one 256-bit half of both groups' lines: the low half in the western channel
# and the high half in the eastern one, nearer the output pins. A strip at the
# east edge holds the output stage.
#
# The rows of each channel must hold one VDD and one VSS strap of M9 whole,
# or its rails are cut off from that supply (the straps alternate every
# 5.4 um and are 1.2 um wide). The western channel holds the straps at
# 133.38 and 138.78 um and the eastern one those at 181.98 and 187.38 um.
set channel_low 12.096
set channel_high 14.904
set halo 2.0
set line_master [[ord::get_db] findMaster fakeram_256x128]
set header_master [[ord::get_db] findMaster fakeram_256x64]
set column_width [um [$line_master getWidth]]
set line_height [um [$line_master getHeight]]
set header_height [um [$header_master getHeight]]

set column1_x [expr {$notch_width + $margin}]
set column2_x [expr {$column1_x + $column_width + $channel_low}]
set column3_x [expr {$column2_x + $column_width}]
set column4_x [expr {$column3_x + $column_width + $channel_high}]
set east_strip [expr {$die_width - $margin - $column4_x - $column_width}]
set top_y [expr {$die_height - $margin - $line_height}]
set bottom_y $margin
set middle_y [expr {($die_height - $header_height) / 2.0}]

# MACROS
# Group 0 lines at the top, group 1 at the bottom. The headers stand in the
# middle of the two inner columns, each facing its channel, so that the
# middle of the outer columns stays open: the western one for the write
# buses from the framers into the low channel, the eastern one for the read
# buses from the high channel to the output stage.
set slots {
  g0_line_lo.u_ram0 1 top    g0_line_lo.u_ram1 2 top
  g0_line_hi.u_ram0 3 top    g0_line_hi.u_ram1 4 top
  g0_header.u_ram   2 middle g1_header.u_ram   3 middle
  g1_line_lo.u_ram0 1 bottom g1_line_lo.u_ram1 2 bottom
  g1_line_hi.u_ram0 3 bottom g1_line_hi.u_ram1 4 bottom
}
set channel_inputs [dict create low 0 high 0]
foreach {role column row} $slots {
  set inst [$block findInst u_store.$role]
  if {$inst eq "NULL"} {
    error "macro u_store.$role not found"
  }
  set side [expr {$column <= 2 ? "low" : "high"}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      dict incr channel_inputs $side
    }
  }
}

# FIT
# Each channel takes half of the store's logic and five BUFx2 on every input
# of the macros that face it, and each is held to the ceiling on its own.
set utilization_ceiling 57.0
set channel_ceiling 65.0
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]
if {$utilization > $utilization_ceiling} {
  error [format "floorplan: utilization %.1f %% over the ceiling of %.1f %%, the netlist no longer fits the outline" \
    $utilization $utilization_ceiling]
}
set buffer_area [expr {[um [[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth]] * $row_height}]
set channel_fill [dict create]
foreach side {low high} {
  set cells [expr {$store_area / 2.0 + 5 * [dict get $channel_inputs $side] * $buffer_area}]
  set rows [expr {([set channel_$side] - 2 * $halo) * $core_height}]
  dict set channel_fill $side [expr {100.0 * $cells / $rows}]
  if {[dict get $channel_fill $side] > $channel_ceiling} {
    error [format "floorplan: %s channel fill %.1f %% over the ceiling of %.1f %%, the store no longer fits" \
      $side [dict get $channel_fill $side] $channel_ceiling]
  }
}

foreach {role column row} $slots {
  set orient [expr {$column % 2 ? "MY" : "R0"}]
  place_macro -macro_name u_store.$role -location [list [set column${column}_x] [set ${row}_y]] -orientation $orient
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

# core_clk keeps release 1.2's place over the middle of the east half.
set clock_pin_x 155.280
place_pin -pin_name core_clk -layer M7 -location [list $clock_pin_x $die_height] -force_to_die_boundary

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
puts $report [format "channels          %.3f and %.3f um" $channel_low $channel_high]
puts $report [format "channel fill      %.1f %% low, %.1f %% high (ceiling %.1f %%)" \
  [dict get $channel_fill low] [dict get $channel_fill high] $channel_ceiling]
puts $report [format "east strip        %.3f um" $east_strip]
puts $report [format "halo              %.3f um" $halo]
close $report

write_stage floorplan
