# Scan flop swap and chain stitching

proc scan_twin_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} $name -> flop flavour]} {
    return ""
  }
  if {![info exists ::scan_swap($flop)]} {
    return ""
  }
  foreach pattern $::scan(excluded) {
    if {[string match $pattern [$inst getName]]} {
      return ""
    }
  }
  set twin [[ord::get_db] findMaster $::scan_swap($flop)_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  return $twin
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replace each plain flop by its scan twin under the same name
# The twins have the same D, CLK and QN pins, so only SE and SI are new.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable_net [port_net $::scan(enable_port)]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin_master $inst]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {net} {
  set name [$net getName]
  if {[info exists ::clock_source_of($name)]} {
    return $::clock_source_of($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master_name [[$driver getMaster] getName]
      if {[string match ICG* $master_name]} {
        set input [$driver findITerm CLK]
      } else {
        set input ""
        foreach candidate [$driver getITerms] {
          if {[$candidate isInputSignal]} {
            set input $candidate
          }
        }
      }
      if {$input ne "" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
      }
    }
  }
  set ::clock_source_of($name) $source
  return $source
}

# Distance of a point along a Hilbert curve over a square of side 2^order
proc hilbert_index {x y order} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc order_by_location {flops} {
  set block [ord::get_db_block]
  set box [$block getDieArea]
  set scale [expr {max([$box dx], [$box dy]) / 1023.0}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set hx [expr {int(($x - [$box xMin]) / $scale)}]
    set hy [expr {int(($y - [$box yMin]) / $scale)}]
    lappend keyed [list [hilbert_index $hx $hy 10] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Detach a port from its net and remove the tie cells and buffers that drove only it
proc detach_output_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_$pin]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains by location: equal core chains, one fabric chain
proc stitch_scan_chains {report_file order_file} {
  set block [ord::get_db_block]
  set core_flops {}
  set fabric_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq $::scan(core_clock)} {
      lappend core_flops $inst
    } elseif {$source eq $::scan(fabric_clock)} {
      lappend fabric_flops $inst
    } else {
      error "scan flop [$inst getName] is clocked from '$source'"
    }
  }

  set chains {}
  set ordered [order_by_location $core_flops]
  set total [llength $ordered]
  set chain_count $::scan(core_chains)
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {($k * $total) / $chain_count}]
    set last [expr {(($k + 1) * $total) / $chain_count - 1}]
    lappend chains [list $::scan(core_clock) [lrange $ordered $first $last]]
  }
  lappend chains [list $::scan(fabric_clock) [order_by_location $fabric_flops]]

  set report [open $report_file w]
  set order [open $order_file w]
  puts $report [format "%-6s %-10s %7s  %s" chain clock flops "first ... last"]
  set k 0
  foreach chain $chains {
    lassign $chain clock flops
    if {[llength $flops] == 0} {
      error "scan chain $k has no flops"
    }

    # Keep a synchronizer's first stage off the end of the chain
    set turns 0
    while {[sync_first_stage [lindex $flops end]]} {
      set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
      if {[incr turns] > [llength $flops]} {
        error "scan chain $k holds only synchronizer first stages"
      }
    }

    set previous [port_net $::scan(in_port)\[$k\]]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
    }
    set out_port [$block findBTerm $::scan(out_port)\[$k\]]
    detach_output_port $out_port
    $out_port connect $previous

    puts $report [format "%-6d %-10s %7d  %s ... %s" $k $clock [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts $order "chain $k $clock [llength $flops]"
    foreach flop $flops {
      puts $order [$flop getName]
    }
    incr k
  }
  close $report
  close $order
  return $chains
}

proc sync_first_stage {inst} {
  foreach pattern $::scan(sync_first_stage) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
