set platform $::env(PLATFORM_DIR)
set results $::env(PNR_DIR)
set_thread_count $::env(PNR_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $results/held.def

# ROUTE THE CHANGE
# Every other net is held as special wiring, so only the change's nets are
# routed. New wire stays on M2 to M4. A net that only gained pins keeps its
# wires and gets branches, unless it has wire above M4, in which case the
# router lays it anew below.
set_routing_layers -signal M2-M4
set start [clock milliseconds]
global_route -critical_nets_percentage 0 -verbose
puts "metal route: global route [expr {([clock milliseconds] - $start) / 1000.0}] s"

set start [clock milliseconds]
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 \
  -no_timing -verbose 1
puts "metal route: detailed route [expr {([clock milliseconds] - $start) / 1000.0}] s"
write_def $results/routed.def
