source [file join [file dirname [info script]] common.tcl]

read_db $results/pdn.odb
load_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every flop becomes the mux-D scan flop of the same drive and threshold. The
# kit's scan flop has only QN, as the plain flop has, so the functional logic
# is unchanged. Its scan input stays open until the chains are stitched by
# location after the first global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    error "[$inst getName]: flop $name has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "[$inst getName]: no SDFHx${drive}_$suffix in the kit"
  }

  # The scan flop has two more pins, which swapMaster refuses: make a new
  # instance of the same name and move the nets over.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

write_stage scan
