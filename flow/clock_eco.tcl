# Clock gate flavour on the routed database

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] config_route.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

# Read the routed stage with its extracted wires
read_stage $results_dir/5_route.odb
extract_parasitics -for_timing -ext_model_file $extraction_rules

# Clock gate above a register, through the buffers of its branch
proc clock_eco_gate {register} {
  set pin [[[ord::get_db_block] findInst $register] findITerm CLK]
  while 1 {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set pin [$driver findITerm A]
  }
}

# Swap the clock gates of the latest registers to the faster flavour
# The flavours share outline and pins, so no wire moves. The late registers
# after routing sit behind gates whose branches the tree builder balanced on
# its own estimate, where the trim before routing did not see them late.
# A swap is kept only where the spread of register arrivals at SS falls.
proc clock_eco_gates {clock slow fast target rounds} {
  unset_timing_derate
  set arrivals [clock_trim_arrivals $clock]
  set spread [clock_trim_spread $arrivals]
  puts [format "Clock ECO: %s registers spread over %.1f ps, target %.1f ps" $clock $spread $target]
  set swapped {}
  for {set round 0} {$round < $rounds && $spread > $target} {incr round} {
    set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0]
    set gate [clock_eco_gate $latest]
    if {$gate eq "" || [[$gate getMaster] getName] ne $slow} {
      puts "Clock ECO: the latest register $latest has no $slow above it"
      break
    }
    $gate swapMaster [[ord::get_db] findMaster $fast]
    set trial [clock_trim_arrivals $clock]
    set trial_spread [clock_trim_spread $trial]
    if {$trial_spread > $spread - 0.5} {
      $gate swapMaster [[ord::get_db] findMaster $slow]
      puts [format "Clock ECO: %s kept, the spread stays at %.1f ps" [$gate getName] $trial_spread]
      break
    }
    puts [format "Clock ECO: %s %s to %s, spread %.1f to %.1f ps" [$gate getName] $slow $fast $spread $trial_spread]
    set spread $trial_spread
    set arrivals $trial
    lappend swapped [$gate getName]
  }
  puts [format "Clock ECO: %d gates swapped, spread %.1f ps" [llength $swapped] $spread]
  source [file join [file dirname $::sdc_file] common.sdc]
  return $swapped
}

# Swap the clock buffers above the earliest registers to the slower flavour
# The latest registers can sit below buffers that are already of the fastest
# flavour and behind no gate, and then only the early side can close the
# spread. The swap keeps outline and pins, so no wire moves. A swap is judged
# by the summed earliness of the registers that arrive more than the target
# before the latest, taken anew after each trial, and kept when that sum falls by the given gain (ps) and
# the spread does not grow.
proc clock_eco_early {clock fast slow target gain rounds} {
  set block [ord::get_db_block]
  unset_timing_derate
  set arrivals [clock_trim_arrivals $clock]
  set spread [clock_trim_spread $arrivals]
  set floor [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $target}]
  set early [clock_eco_earliness $arrivals $floor]
  puts [format "Clock ECO: %s registers spread over %.1f ps, %.0f ps before %.1f ps" \
    $clock $spread $early $floor]

  set swapped {}
  set tried 0
  while {$tried < $rounds && $early > 0 && $spread > $target} {
    # Buffers of the fast flavour, by the earliness of their registers
    set candidates {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match clkbuf_* [$inst getName]] || ![string match *$fast $master]} {
        continue
      }
      set branch 0.0
      foreach register [clock_trim_subtree $inst] {
        if {[dict exists $arrivals $register]} {
          set arrival [dict get $arrivals $register]
          if {$arrival < $floor} {
            set branch [expr {$branch + $floor - $arrival}]
          }
        }
      }
      if {$branch > 0} {
        lappend candidates [list $branch $inst]
      }
    }

    # Try the buffers in turn until one helps, then look again
    set improved 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      if {$tried >= $rounds} {
        break
      }
      incr tried
      set inst [lindex $candidate 1]
      set master [[$inst getMaster] getName]
      set slower [string range $master 0 end-[string length $fast]]$slow
      $inst swapMaster [[ord::get_db] findMaster $slower]
      set trial [clock_trim_arrivals $clock]
      set trial_spread [clock_trim_spread $trial]
      set trial_floor [expr {[tcl::mathfunc::max {*}[dict values $trial]] - $target}]
      set trial_early [clock_eco_earliness $trial $trial_floor]
      if {$trial_early < $early - $gain && $trial_spread <= $spread} {
        puts [format "Clock ECO: %s %s to %s, spread %.1f to %.1f ps, %.0f to %.0f ps early" \
          [$inst getName] $master $slower $spread $trial_spread $early $trial_early]
        set arrivals $trial
        set spread $trial_spread
        set early $trial_early
        set floor $trial_floor
        lappend swapped [$inst getName]
        set improved 1
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    if {!$improved} {
      break
    }
  }
  puts [format "Clock ECO: %d buffers swapped in %d trials, spread %.1f ps" [llength $swapped] $tried $spread]
  source [file join [file dirname $::sdc_file] common.sdc]
  return $swapped
}

proc clock_eco_earliness {arrivals floor} {
  set early 0.0
  foreach arrival [dict values $arrivals] {
    if {$arrival < $floor} {
      set early [expr {$early + $floor - $arrival}]
    }
  }
  return $early
}

# Keep the swaps only if setup and hold hold their margins
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set swapped [clock_eco_gates core_clk $cts(gate_master) $cts(eco_gate_master) $cts(eco_skew) $cts(eco_rounds)]
lappend swapped {*}[clock_eco_early core_clk $cts(eco_fast_suffix) $cts(eco_slow_suffix) $cts(eco_skew) \
  $cts(eco_gain) $cts(eco_early_rounds)]
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "Clock ECO: worst setup %.1f to %.1f ps, worst hold %.1f to %.1f ps" \
  $setup_before $setup_after $hold_before $hold_after]
if {$setup_after < $repair(setup_margin) || $hold_after < $repair(hold_margin)} {
  error "Clock ECO: the swaps leave setup or hold below the repair margins"
}

# Save the checkpoint
write_db $results_dir/5_2_clock_eco.odb
write_sdc $results_dir/5_2_clock_eco.sdc
