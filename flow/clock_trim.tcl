# Trim the late branches of a built clock tree
#
# The tree builder balances its own estimate. By the timer some branches come
# out late as a whole, most often behind a small buffer that drives the
# inputs of large ones. This step upsizes the buffers that lead late branches,
# trunk or leaf, one size at a time, the latest branch first, and keeps a
# change only when the spread of the register arrivals at the slow corner
# falls.

# Arrival of every register clock pin of a clock, macros left out, without derates
proc clock_trim_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc clock_trim_spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Registers below a clock buffer, through buffers and clock gates
proc clock_trim_subtree {inst} {
  set registers {}
  set stack [list [[$inst findITerm Y] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $master]} {
        lappend stack [[$sink findITerm Y] getNet]
      } elseif {$master eq $::cts(gate_master) && $pin eq "CLK"} {
        lappend stack [[$sink findITerm GCLK] getNet]
      } elseif {$pin eq "CLK" && ![[$sink getMaster] isBlock]} {
        lappend registers [$sink getName]
      }
    }
  }
  return $registers
}

# Upsize the buffers of late branches while the spread falls
proc clock_trim_late_branches {clock sizes margin rounds} {
  set block [ord::get_db_block]
  unset_timing_derate
  set arrivals [clock_trim_arrivals $clock]
  set spread [clock_trim_spread $arrivals]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "Clock trim: %s registers spread over %.1f ps, mean %.1f ps" $clock $spread $mean]

  # Clock buffers of the tree, trunk and leaf, below the largest size
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $sizes $master]
    if {$size < 0 || $size == [llength $sizes] - 1} {
      continue
    }
    set registers [clock_trim_subtree $inst]
    set known {}
    foreach register $registers {
      if {[dict exists $arrivals $register]} {
        lappend known [dict get $arrivals $register]
      }
    }
    if {![llength $known]} {
      continue
    }
    set branch_mean [expr {[tcl::mathop::+ {*}$known] / [llength $known]}]
    if {$branch_mean > $mean + $margin} {
      lappend candidates [list $branch_mean $inst [llength $known]]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts "Clock trim: [llength $candidates] clock buffers lead late branches"

  set kept 0
  foreach candidate [lrange $candidates 0 [expr {$rounds - 1}]] {
    lassign $candidate branch_mean inst count
    set master [[$inst getMaster] getName]
    set larger [lindex $sizes [expr {[lsearch -exact $sizes $master] + 1}]]
    replace_cell [get_cells [$inst getName]] $larger
    set trial [clock_trim_arrivals $clock]
    set trial_spread [clock_trim_spread $trial]
    if {$trial_spread < $spread - 0.5} {
      puts [format "Clock trim: %s %s to %s (%d registers, mean %.1f ps), spread %.1f to %.1f ps" \
        [$inst getName] $master $larger $count $branch_mean $spread $trial_spread]
      set spread $trial_spread
      set arrivals $trial
      incr kept
    } else {
      replace_cell [get_cells [$inst getName]] $master
    }
  }
  puts [format "Clock trim: %d buffers upsized, spread %.1f ps" $kept $spread]

  # Put the derates of the constraints back
  source [file join [file dirname $::sdc_file] common.sdc]
}

# Upsize the buffers above the registers that arrive past the earliest by more
# than the target, on the global routes
# Several branches can share the latest arrival, so a change is judged by the
# summed lateness past the limit, taken anew after each trial, not by the
# spread alone, which one branch
# made faster leaves where it is. A change is kept when that sum falls by the
# given gain (ps) and the spread does not grow.
proc clock_trim_routed {clock sizes target gain rounds} {
  set block [ord::get_db_block]
  unset_timing_derate
  set arrivals [clock_trim_arrivals $clock]
  set spread [clock_trim_spread $arrivals]
  set limit [expr {[tcl::mathfunc::min {*}[dict values $arrivals]] + $target}]
  set excess [clock_trim_excess $arrivals $limit]
  puts [format "Clock trim: %s registers spread over %.1f ps, %.0f ps past %.1f ps" \
    $clock $spread $excess $limit]

  set kept 0
  set tried 0
  while {$tried < $rounds && $excess > 0} {
    # Buffers below the largest size, by the lateness of their registers
    set candidates {}
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $sizes] - 1} {
        continue
      }
      set branch 0.0
      foreach register [clock_trim_subtree $inst] {
        if {[dict exists $arrivals $register]} {
          set arrival [dict get $arrivals $register]
          if {$arrival > $limit} {
            set branch [expr {$branch + $arrival - $limit}]
          }
        }
      }
      if {$branch > 0} {
        lappend candidates [list $branch $inst]
      }
    }
    if {![llength $candidates]} {
      break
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
      set larger [lindex $sizes [expr {[lsearch -exact $sizes $master] + 1}]]
      replace_cell [get_cells [$inst getName]] $larger
      set trial [clock_trim_arrivals $clock]
      set trial_spread [clock_trim_spread $trial]
      set trial_limit [expr {[tcl::mathfunc::min {*}[dict values $trial]] + $target}]
      set trial_excess [clock_trim_excess $trial $trial_limit]
      if {$trial_excess < $excess - $gain && $trial_spread <= $spread + 0.5} {
        puts [format "Clock trim: %s %s to %s, spread %.1f to %.1f ps, %.0f to %.0f ps past the limit" \
          [$inst getName] $master $larger $spread $trial_spread $excess $trial_excess]
        set arrivals $trial
        set spread $trial_spread
        set excess $trial_excess
        set limit $trial_limit
        incr kept
        set improved 1
        break
      }
      replace_cell [get_cells [$inst getName]] $master
    }
    if {!$improved} {
      break
    }
  }
  puts [format "Clock trim: %d buffers upsized in %d trials, spread %.1f ps" $kept $tried $spread]
  source [file join [file dirname $::sdc_file] common.sdc]
}

proc clock_trim_excess {arrivals limit} {
  set excess 0.0
  foreach arrival [dict values $arrivals] {
    if {$arrival > $limit} {
      set excess [expr {$excess + $arrival - $limit}]
    }
  }
  return $excess
}
