source [file join [file dirname [info script]] common.tcl]

read_db $results/floorplan.odb
load_constraints

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M8 and M9 only, so that M3 to M7 stay free for
# signals. Each M9 strap drops a via stack onto every rail it crosses. The
# stacks are held to four cuts across, because a stack as wide as the strap
# would take the vertical tracks of M3, M5 and M7 under it.
set strap_width 1.2
set strap_pitch 10.8
set strap_offset [expr {$strap_pitch / 4}]
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
# The stacks' default cut arrays put V6 cuts 34 nm apart, under the 45 nm that
# the kit's deck asks for, so the arrays get the pitch of the widest cut (V8).
add_pdn_connect -grid core -layers {M2 M9} -max_columns 4 -cut_pitch {0.114 0.114}

# The M8 straps join the M9 ones only, as a grid of their own (in the core
# grid the tool takes them for the rails' first strap layer). Every rail stack
# passes M8, so an M8 strap runs in the middle of a row, clear of the stacks'
# M8 pads on the rails either side, which leaves room for 0.08 um of metal.
set row_height 0.27
set mesh_width 0.08
set mesh_pitch [expr {2 * $strap_pitch}]
set mesh_offset [expr {8.5 * $row_height}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
define_pdn_grid -name mesh
add_pdn_stripe -grid mesh -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -offset $mesh_offset -spacing $mesh_spacing -starts_with GROUND

# The kit's rules want wider via spacing between M8 and M9 than the tool's
# default array gives.
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# MACROS
# The SRAM supply pins are M4 stripes across the whole macro. The M9 straps
# over it reach them by stacks.
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 4 -cut_pitch {0.114 0.114}

pdngen

# CHECKS
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power grid: parts of $net are cut off"
  }
}
drt::check_drc -output_file $results/pdn_drc.rpt
set report [open $results/pdn_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations > 0} {
  error "power grid: $violations rule violations, see pdn_drc.rpt"
}

write_stage pdn
