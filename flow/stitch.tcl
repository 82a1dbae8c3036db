set clock_ports {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk cfg_clk}
set chain_count 20
set chain_limit 1000

# Removes a net that nothing reads any more, with the buffers, inverters and
# tie cells that drive only it, back to the first shared net.
proc remove_dead_cone {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    if {![string match {BUF*} [[$driver getMaster] getName]] &&
        ![string match {INV*} [[$driver getMaster] getName]] &&
        ![string match {TIE*} [[$driver getMaster] getName]]} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

# Port behind a clock pin, through repeaters and clock gates.
proc clock_domain {iterm} {
  global clock_ports
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      return [expr {$port in $clock_ports ? $port : ""}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchroniser's first stage takes its D from another clock domain or
# straight from an input port (a reset synchroniser), through repeaters at
# most. Such a flop must not end a chain.
proc is_first_stage {inst domains} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[dict exists $domains [$source getName]]} {
      return [expr {[dict get $domains [$source getName]] ne [dict get $domains [$inst getName]]}]
    }
    if {![is_repeater $master_name]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc stitch_scan_chains {report_file} {
  global chain_count chain_limit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # DOMAINS
  set domains [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
      error "scan: no clock port found behind [$inst getName]"
    }
    dict set domains [$inst getName] $domain
    dict lappend members $domain $inst
  }

  # CHAINS PER DOMAIN
  # The flow SDC names the scan ports of each domain's chains, since their
  # port delays go by that clock.
  if {![info exists ::scan_chains]} {
    error "scan: the flow SDC sets no scan_chains"
  }
  set names [dict keys $::scan_chains]
  foreach name [dict keys $members] {
    if {$name ni $names} {
      error "scan: the flow SDC gives domain $name no chain"
    }
  }
  set chain_total 0
  foreach name $names {
    if {![dict exists $members $name]} {
      error "scan: no flops in domain $name"
    }
    incr chain_total [llength [dict get $::scan_chains $name]]
  }
  if {$chain_total != $chain_count} {
    error "scan: the flow SDC names $chain_total chains, not $chain_count"
  }

  # ORDER BY LOCATION
  # Each domain's flops are walked in bands of 5 um, alternately west to east
  # and east to west, and the walk is cut into that domain's chains.
  set band [expr {5.0 * $dbu}]
  set report [open $report_file w]
  puts $report "chain domain flops first last"
  foreach name $names {
    set keyed {}
    foreach inst [dict get $members $name] {
      lassign [$inst getLocation] x y
      set row [expr {int($y / $band)}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $key $inst]
    }
    set walk [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set ports [dict get $::scan_chains $name]
    set count [llength $ports]
    set size [expr {int(ceil(double([llength $walk]) / $count))}]
    if {$size > $chain_limit} {
      error "scan: chains of $size flops in $name, over $chain_limit"
    }
    for {set part 0} {$part < $count} {incr part} {
      set port_index [lindex $ports $part]
      set chain [lrange $walk [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      if {[llength $chain] == 0} {
        error "scan: empty chain in $name"
      }

      # The last flop may not be a synchroniser's first stage: the nearest
      # flop before it that is not takes its place at the end.
      for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $chain $index] $domains]} {
          break
        }
      }
      if {$index < 0} {
        error "scan: chain in $name holds only synchroniser first stages"
      }
      set last [lindex $chain $index]
      set chain [linsert [lreplace $chain $index $index] end $last]

      # STITCH
      set scan_in [$block findBTerm "scan_in\[$port_index\]"]
      set scan_out [$block findBTerm "scan_out\[$port_index\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: no port scan_in\[$port_index\] or scan_out\[$port_index\]"
      }
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$port_index\]"]
        $scan_in connect $net
      }
      foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
      }

      # The netlist drives each scan output from a tie cell through a buffer.
      # That cone is left with no load, so it is removed down to the tie.
      set old_net [$scan_out getNet]
      $scan_out disconnect
      remove_dead_cone $old_net
      $scan_out connect $net

      puts $report "$port_index $name [llength $chain] [[lindex $chain 0] getName] [$last getName]"
    }
  }
  close $report
  puts "scan: [dict size $domains] flops in $chain_total chains"
}
