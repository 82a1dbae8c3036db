# SETTINGS
set platform $::env(PLATFORM_DIR)
set results $::env(PNR_DIR)
set netlist $::env(PNR_NETLIST)
set flow_sdc $::env(PNR_SDC)
set top rob_rx

# The thread count is pinned so that a rerun gives the same layout.
set_thread_count $::env(PNR_THREADS)

# KIT
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [lmap macro $::env(MACROS) {string cat $platform/lef/$macro.lef}]

# SLOW CORNER LIBERTY
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# ROUTING LAYERS
# M8 and M9 carry only the power grid.
set signal_layers M2-M7

# Everything that a stage needs once its design is loaded: constraints,
# wire values, the cells that steps may not choose and the routing layers.
proc load_constraints {} {
  global platform flow_sdc signal_layers
  read_sdc $flow_sdc
  source $platform/setRC.tcl

  # The kit gives M8 and M9 no resistance. These are the extraction rules'.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Fractional drive strengths are hard to route. Flops, latches and clock
  # gates come only from the netlist or from the scan swap.
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* DHL* DLL*}]

  # Flops stay LVT, as the scan swap makes them. Repair may not trade them
  # for RVT or SLVT ones.
  set_dont_use [get_lib_cells {SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}]

  set_routing_layers -signal $signal_layers
}

# Writes a stage's checkpoint, and a DEF for open tools and sign-off.
proc write_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}
