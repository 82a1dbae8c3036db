# LIBRARIES AND NETLIST
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(REPORT_NETLIST)
link_design $::env(REPORT_TOP)

# CONSTRAINTS
# The markers let the checker tell a clean report from a session that stopped part way.
puts "=== read_sdc $::env(REPORT_SDC)"
read_sdc $::env(REPORT_SDC)

puts "=== check_setup"
check_setup -verbose

# WORST SLACK PER PATH GROUP
puts "=== setup"
report_checks -path_delay max -group_path_count 1 -format end
puts "=== hold"
report_checks -path_delay min -group_path_count 1 -format end
puts "=== end"
