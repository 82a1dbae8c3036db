source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stitch.tcl]

read_db $results/scan.odb
load_constraints

proc elapsed {start} {
  return [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# GLOBAL PLACEMENT
# Cells are packed to 65 %, above the floorplan's 54 %, which keeps wires
# short. The rest of the core stays free for the clock tree and repair.
set start [clock milliseconds]
global_placement -timing_driven -density 0.65
puts "place: global placement [elapsed $start] s"

# SCAN CHAINS
set start [clock milliseconds]
stitch_scan_chains $results/scan_chains.rpt
puts "place: scan stitching [elapsed $start] s"

# REPAIR
# This also buffers scan_en, whose fanout is every flop, into a tree.
set start [clock milliseconds]
estimate_parasitics -placement
repair_design
puts "place: repair [elapsed $start] s"

# SETUP REPAIR
# Sizing and buffering against the ideal clock, so that the slack read here
# is what the placed netlist can reach. Hold waits for the clock tree.
set start [clock milliseconds]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
puts "place: setup repair [elapsed $start] s"

# DETAILED PLACEMENT
set start [clock milliseconds]
detailed_placement
check_placement
puts "place: detailed placement [elapsed $start] s"

# SUPPLIES
# Repair adds cells, which join the supply nets here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power grid: parts of $net are cut off"
  }
}

# TIMING
# Worst slack of each clock group at the slow corner, with ideal clocks and
# wires estimated from the placement, then the worst paths of each group.
estimate_parasitics -placement
set timing_report $results/place_timing.rpt
report_checks -path_delay max -format slack_only > $timing_report
report_tns -max >> $timing_report
foreach clock [lsort [lmap clk [all_clocks] {get_name $clk}]] {
  report_checks -path_delay max -path_group $clock -group_path_count 5 \
    -fields {fanout capacitance slew} -digits 1 >> $timing_report
}

# CELL COUNT
set counts [dict create all 0 taps 0 macros 0 flops 0]
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict incr counts all
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  if {[string match SDFH* [$master getName]]} {
    dict incr counts flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set summary [open $results/place.rpt w]
puts $summary "instances          [dict get $counts all]"
puts $summary "taps and endcaps   [dict get $counts taps]"
puts $summary "macros             [dict get $counts macros]"
puts $summary "standard cells     [expr {[dict get $counts all] - [dict get $counts taps] - [dict get $counts macros]}]"
puts $summary "scan flops         [dict get $counts flops]"
puts $summary [format "cell area          %.1f um2 (without taps and macros)" $cell_area]
close $summary

write_stage place
write_verilog $results/place.v
