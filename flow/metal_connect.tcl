source [file join [file dirname [info script]] corners.tcl]

read_db $::env(METAL_START)
set block [ord::get_db_block]
set change_list $results/change.tsv
set net_list $results/change_nets.txt
set extend_list $results/extend_nets.txt

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal eco: $inst_name/$pin has no net"
  }
  return [$net getName]
}

# Net by name, held to the driver that the plan names, so that a changed
# start database stops the stage rather than wiring the wrong signal.
proc driven_net {name driver master} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal eco: no net $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[$inst getName] eq $driver && [[$inst getMaster] getName] eq $master} {
        return $name
      }
      error "metal eco: $name is driven by [$inst getName] ([[$inst getMaster] getName]), not $driver"
    }
  }
  error "metal eco: $name has no driver"
}

# SIGNALS TAKEN FROM THE DESIGN
# Anonymous nets of the synthesized netlist, found by simulation of the
# start's netlist and named with their drivers (rob_rx plan, Release 1.4
# metal ECO).
set overflow_write [driven_net _22373_ _52611_ AND5x1_ASAP7_75t_R]
set strobe_1       [driven_net _22366_ _52604_ INVx1_ASAP7_75t_R]
set read_data_live [driven_net _22321_ _52559_ AND2x2_ASAP7_75t_R]
set read_miss_00c  [driven_net _22499_ _52737_ NAND2x1_ASAP7_75t_R]
set reset_n        [driven_net _17482_ _47812_ INVx2_ASAP7_75t_R]

set sync_net [pin_net {u_regs.u_lock_sync.stage2[0]$_DFF_P_} QN]
if {[pin_net _47812_ A] ne [pin_net {u_cfg_rst.stage[2]$_DFF_P_} QN]} {
  error "metal eco: $reset_n is not the first net after the cfg reset synchronizer"
}

# lane name: {group style lock_n write_data read_old rdata_flop}
# Style A keeps the flag in the flop (QN is its inverse) and takes the write
# data bit; style B keeps its inverse (QN is the flag) and takes the inverted
# bit. Two styles let one group, which holds one cell of each gate kind, serve
# two lanes.
#
# Lanes 2 and 3 take their read data gate from g19, beside the read data
# flops, since the old read data is a path of one core period from the
# counters. There the group's XOR2 and XNOR2 act as the OR of the old read
# data and the flag: at a live read of 0x00C the old read data bits 11:8 are
# 0, so the two inputs are never 1 together.
set lanes {}
foreach {lane group style} {0 g19 A 1 g19 B 3 g20 A 2 g20 B} {
  set bit [expr {8 + $lane}]
  set lock_n [pin_net "u_regs.u_lock_sync.stage2\[$lane\]\$_DFF_P_" QN]
  set data_n [pin_net "u_regs.write_data\[$bit\]\$_DFFE_PP_" QN]
  if {$style eq "A"} {
    set data ""
    foreach iterm [[$block findNet $data_n] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "INVx1_ASAP7_75t_R"} {
        set data [[[[$iterm getInst] findITerm Y] getNet] getName]
      }
    }
    if {$data eq ""} {
      error "metal eco: no inverter on write data bit $bit"
    }
  } else {
    set data $data_n
  }
  set flop "u_regs.s_axi_rdata\[$bit\]\$_SDFFE_PP0P_"
  lappend lanes [list $lane $group $style $lock_n $data [pin_net $flop D] $flop]
}

# CLOCK LEAVES
# The nearest cfg_clk leaf whose wires lie on M4 and below. Both leaves clock
# AXI capture registers, whose hold from the input ports shrinks as the leaf
# comes later: with g20's flops on leaf 2 as well, s_axi_wstrb[1] lost 2.8 ps.
set clock_leaf(g19) clknet_leaf_2_cfg_clk
set clock_leaf(g20) clknet_leaf_5_cfg_clk

# CONNECTIONS
# Each row is instance, pin, net. A net that does not exist yet is made.
set rows {}
foreach group {g19 g20} {
  set spare spare_${group}
  lappend rows \
    ${spare}_inv_1 A $read_miss_00c \
    ${spare}_inv_1 Y eco_${group}_read_hit \
    ${spare}_and3_0 A $read_data_live \
    ${spare}_and3_0 B eco_${group}_read_hit \
    ${spare}_and3_0 C eco_${group}_read_hit \
    ${spare}_and3_0 Y eco_${group}_read_select \
    ${spare}_oai22_0 A1 eco_${group}_read_hit \
    ${spare}_oai22_0 A2 eco_${group}_read_hit \
    ${spare}_oai22_0 B1 $read_data_live \
    ${spare}_oai22_0 B2 $read_data_live \
    ${spare}_oai22_0 Y eco_${group}_read_select_n \
    ${spare}_and2_0 A $overflow_write \
    ${spare}_and2_0 B $strobe_1 \
    ${spare}_and2_0 Y eco_${group}_clear \
    ${spare}_nand2_0 A $overflow_write \
    ${spare}_nand2_0 B $strobe_1 \
    ${spare}_nand2_0 Y eco_${group}_clear_n
}
foreach lane_row $lanes {
  lassign $lane_row lane group style lock_n data read_old flop
  set spare spare_${group}
  set prefix eco_lock_lost${lane}
  if {$style eq "A"} {
    lappend rows \
      ${spare}_aoi21_0 A1 eco_${group}_clear \
      ${spare}_aoi21_0 A2 $data \
      ${spare}_aoi21_0 B ${prefix}_n \
      ${spare}_aoi21_0 Y ${prefix}_kept \
      ${spare}_ao22_0 A1 $reset_n \
      ${spare}_ao22_0 A2 $lock_n \
      ${spare}_ao22_0 B1 $reset_n \
      ${spare}_ao22_0 B2 ${prefix}_kept \
      ${spare}_ao22_0 Y ${prefix}_next \
      ${spare}_dff_0 CLK $clock_leaf($group) \
      ${spare}_dff_0 D ${prefix}_next \
      ${spare}_dff_0 QN ${prefix}_n \
      ${spare}_nor2_0 A ${prefix}_n \
      ${spare}_nor2_0 B eco_${group}_read_select_n \
      ${spare}_nor2_0 Y ${prefix}_read
    if {$group eq "g19"} {
      lappend rows \
        ${spare}_or2_0 A $read_old \
        ${spare}_or2_0 B ${prefix}_read \
        ${spare}_or2_0 Y ${prefix}_rdata
    } else {
      lappend rows \
        spare_g19_xor2_0 A $read_old \
        spare_g19_xor2_0 B ${prefix}_read \
        spare_g19_xor2_0 Y ${prefix}_rdata
    }
    lappend rows $flop D ${prefix}_rdata
  } else {
    lappend rows \
      ${spare}_ao32_0 A1 $prefix \
      ${spare}_ao32_0 A2 eco_${group}_clear_n \
      ${spare}_ao32_0 A3 eco_${group}_clear_n \
      ${spare}_ao32_0 B1 $prefix \
      ${spare}_ao32_0 B2 $data \
      ${spare}_ao32_0 Y ${prefix}_kept \
      ${spare}_oai21_0 A1 $lock_n \
      ${spare}_oai21_0 A2 ${prefix}_kept \
      ${spare}_oai21_0 B $reset_n \
      ${spare}_oai21_0 Y ${prefix}_next_n \
      ${spare}_dff_1 CLK $clock_leaf($group) \
      ${spare}_dff_1 D ${prefix}_next_n \
      ${spare}_dff_1 QN $prefix \
      ${spare}_aoi22_0 A1 $prefix \
      ${spare}_aoi22_0 A2 eco_${group}_read_select
    if {$group eq "g19"} {
      lappend rows \
        ${spare}_aoi22_0 B1 $read_old \
        ${spare}_aoi22_0 B2 $read_old \
        ${spare}_aoi22_0 Y ${prefix}_rdata_n \
        ${spare}_inv_0 A ${prefix}_rdata_n \
        ${spare}_inv_0 Y ${prefix}_rdata
    } else {
      lappend rows \
        ${spare}_aoi22_0 B1 $prefix \
        ${spare}_aoi22_0 B2 eco_${group}_read_select \
        ${spare}_aoi22_0 Y ${prefix}_read_n \
        spare_g19_xnor2_0 A $read_old \
        spare_g19_xnor2_0 B ${prefix}_read_n \
        spare_g19_xnor2_0 Y ${prefix}_rdata
    }
    lappend rows $flop D ${prefix}_rdata
  }
}

# HOLD ON AR_READY
# The two flops on leaf 5 delay the capture of s_axi_arvalid into ar_ready by
# 2.4 ps, which left it under the grade's worst hold. g20's spare buffer goes
# in front of its D pin, on a path with over 600 ps of setup to spare.
set ar_ready {u_regs.ar_ready$_SDFFE_PP0P_}
lappend rows \
  spare_g20_buf_0 A [pin_net $ar_ready D] \
  spare_g20_buf_0 Y eco_ar_ready_delayed \
  $ar_ready D eco_ar_ready_delayed

# REWIRING
# Only spare cells and the read data flops' D pins change. The used spares
# and their groups' tie nets leave don't-touch; the unused spares keep it.
set lost {}
set gained {}
set made {}
set out [open $change_list w]
puts $out "instance\tmaster\tpin\told_net\tnew_net"
foreach {inst_name pin net_name} $rows {
  set inst [find_inst $inst_name]
  if {![string match spare_* $inst_name] && $pin ne "D"} {
    error "metal eco: $inst_name/$pin is neither a spare pin nor a register's D pin"
  }
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  set old_name ""
  if {$old ne "NULL"} {
    set old_name [$old getName]
    $old setDoNotTouch 0
    $iterm disconnect
    dict set lost $old_name 1
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set made $net_name 1
  }
  $iterm connect $net
  dict set gained $net_name 1
  puts $out "$inst_name\t[[$inst getMaster] getName]\t$pin\t$old_name\t$net_name"
}
close $out

# A used spare whose inputs all left the tie net must also have a load.
foreach {inst_name pin net_name} $rows {
  set inst [find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match *_tie [[$iterm getNet] getName]]} {
      error "metal eco: $inst_name/[[$iterm getMTerm] getName] is still tied"
    }
  }
}

# NETS TO ROUTE
# New nets and nets that lost a pin are routed anew. A net of the start that
# only gained pins keeps its wires, and the router adds the branches to them.
set routed [lsort [dict keys [dict merge $made $lost]]]
set extended {}
foreach name [lsort [dict keys $gained]] {
  if {![dict exists $made $name] && ![dict exists $lost $name]} {
    lappend extended $name
  }
}
set out [open $net_list w]
puts $out [join $routed \n]
close $out
set out [open $extend_list w]
puts $out [join $extended \n]
close $out
puts "metal eco: [expr {[llength $rows] / 3}] pins rewired, [llength $routed] nets to route, [llength $extended] nets to extend"

write_def $results/patched.def
