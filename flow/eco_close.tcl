# Closing passes of the ECO stage on extracted wires
#
# A swap between threshold flavors of one cell keeps its footprint, its pins
# and every wire, so the extracted parasitics still hold after it and no
# routing follows. The passes swap only data cells that are neither
# registers nor parts of a clock net, never to RVT (a repair don't-use), and
# count as resized cells: none is added or moved.

# Time in ps of a path's slack, which the timer gives in seconds
proc eco_ps {value} {
  return [expr {$value * 1e12}]
}

# The faster flavor of a master with the same footprint, or "" where none is
proc eco_faster_master {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> stem vt]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    return ""
  }
  return [$master getName]
}

# Whether an instance may take a faster flavor: a combinational data cell
proc eco_swappable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(ICG|DFF|SDF|DHL|DLL|TIE)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[eco_faster_master [$master getName]] ne ""}]
}

# Instances on the setup paths that miss the margin, each with the sum of the
# misses of the paths through it, most first
proc eco_setup_candidates {margin_ps path_count} {
  set block [ord::get_db_block]
  set weight [dict create]
  set paths [find_timing_paths -path_delay max -corner SS -group_path_count $path_count \
    -endpoint_path_count 1 -slack_max $margin_ps]
  foreach path_end $paths {
    set miss [expr {$margin_ps - [eco_ps [$path_end slack]]}]
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || ![eco_swappable $inst]} {
        continue
      }
      set inst_name [$inst getName]
      if {[dict exists $weight $inst_name]} {
        set miss_sum [expr {[dict get $weight $inst_name] + $miss}]
      } else {
        set miss_sum $miss
      }
      dict set weight $inst_name $miss_sum
    }
  }
  set order {}
  dict for {name value} $weight {
    lappend order [list $name $value]
  }
  return [lmap item [lsort -real -decreasing -index 1 $order] {lindex $item 0}]
}

# Swap an instance to a master by the database, whose callbacks update the
# timer; names go through the database, so brackets in them stay literal
proc eco_swap {inst_name master_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "ECO: cannot swap $inst_name to $master_name"
  }
}

# Setup: swap the heaviest candidates a batch at a time while setup gains
# and hold stays at its margin or at its figure before the pass
proc eco_vt_pass {setup_margin_ps hold_margin_ps batch rounds} {
  set block [ord::get_db_block]
  set hold_floor [expr {min($hold_margin_ps, [sta::worst_slack -min])}]
  set swapped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set setup_before [sta::worst_slack -max]
    if {$setup_before >= $setup_margin_ps} {
      break
    }
    set candidates [lrange [eco_setup_candidates $setup_margin_ps 400] 0 [expr {$batch - 1}]]
    if {[llength $candidates] == 0} {
      break
    }
    set undo {}
    foreach name $candidates {
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      eco_swap $name [eco_faster_master $old]
      lappend undo $name $old
    }
    # A swap that breaks hold goes back, one at a time from the last
    set hold_now [sta::worst_slack -min]
    set kept [llength $candidates]
    foreach {name old} [lreverse $undo] {
      if {$hold_now >= $hold_floor} {
        break
      }
      eco_swap $old $name
      incr kept -1
      set hold_now [sta::worst_slack -min]
    }
    set setup_after [sta::worst_slack -max]
    # A batch that does not raise the worst setup slack goes back whole, and
    # the pass ends: the cells left on the worst path have no faster flavor
    if {$setup_after < $setup_before + 0.1} {
      foreach {name old} $undo {
        eco_swap $name $old
      }
      puts [format "ECO: threshold pass %d: setup %.1f -> %.1f ps, the batch of %d taken back" \
        [expr {$round + 1}] $setup_before $setup_after [llength $candidates]]
      break
    }
    puts [format "ECO: threshold pass %d: %d of %d swapped, setup %.1f -> %.1f ps, hold %.1f ps" \
      [expr {$round + 1}] $kept [llength $candidates] $setup_before $setup_after $hold_now]
    foreach {name old} $undo {
      if {[[[$block findInst $name] getMaster] getName] ne $old} {
        lappend swapped $name
      }
    }
    if {$kept == 0} {
      break
    }
  }
  return [lsort -unique $swapped]
}

# Slew: give the faster flavor to each driver of a pin over its limit
proc eco_slew_pass {hold_margin_ps} {
  set block [ord::get_db_block]
  set hold_floor [expr {min($hold_margin_ps, [sta::worst_slack -min])}]
  set swapped {}
  # The pins over the limit, read from the timer's report of violators
  set report [file join $::reports_dir eco_slew_pass.rpt]
  case_inputs_free
  report_check_types -max_slew -violators > $report
  case_inputs_held
  set pins {}
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $channel
  puts "ECO: slew pass: [llength $pins] pins over the slew limit"
  foreach pin_name [lsort -unique $pins] {
    set slash [string last / $pin_name]
    # The report prints names without the database's escapes of brackets
    set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
    set inst [$block findInst $inst_name]
    if {$slash < 0 || $inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set inst_name [$driver getName]
      if {![eco_swappable $driver] || [lsearch -exact $swapped $inst_name] >= 0} {
        continue
      }
      set old [[$driver getMaster] getName]
      eco_swap $inst_name [eco_faster_master $old]
      if {[sta::worst_slack -min] < $hold_floor} {
        eco_swap $inst_name $old
        continue
      }
      lappend swapped $inst_name
    }
  }
  case_inputs_free
  set left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  case_inputs_held
  puts "ECO: slew pass: [llength $swapped] drivers swapped, $left pins over a limit"
  return $swapped
}

# Larger drives of a master's function and flavor, smallest first, leaving
# out the drives that the repairs may not use (x1p*, xp*)
proc eco_larger_masters {master_name} {
  if {![regexp {^([A-Za-z0-9]+)x([0-9]+)(f?)_ASAP7_75t_(L|SL)$} $master_name -> stem drive suffix vt]} {
    return {}
  }
  set larger {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${stem}x(\[0-9\]+)(f?)_ASAP7_75t_${vt}\$" [$master getName] -> other_drive other_suffix]
          && $other_drive > $drive} {
        lappend larger [list [$master getName] $other_drive [$master getWidth]]
      }
    }
  }
  return [lmap item [lsort -integer -index 1 $larger] {lindex $item 0}]
}

# Whether an instance's box, as it stands, lies inside a row and overlaps no
# other instance; the box is read after a swap, since a flipped cell widens
# towards its origin's side
proc eco_fits_in_place {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= $y0 && [$row_box yMax] >= $y1 && [$row_box xMin] <= $x0 && [$row_box xMax] >= $x1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  foreach other $::eco_row_insts($y0) {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      return 0
    }
  }
  return 1
}

# Slew on extracted wires: give each driver of a pin over its limit the next
# larger drive that fits at its own origin, so that it is resized and not
# moved; its nets are then routed again. Returns the resized instances.
proc eco_upsize_slew {hold_margin_ps} {
  set block [ord::get_db_block]
  array unset ::eco_row_insts
  foreach inst [$block getInsts] {
    lappend ::eco_row_insts([[$inst getBBox] yMin]) $inst
  }
  set hold_floor [expr {min($hold_margin_ps, [sta::worst_slack -min])}]
  set report [file join $::reports_dir eco_upsize_slew.rpt]
  case_inputs_free
  report_check_types -max_slew -violators > $report
  case_inputs_held
  set pins {}
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $channel
  set resized {}
  foreach pin_name [lsort -unique $pins] {
    set slash [string last / $pin_name]
    set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
    set inst [$block findInst $inst_name]
    if {$slash < 0 || $inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set name [$driver getName]
      if {[lsearch -exact $resized $name] >= 0 || [[$driver getMaster] isSequential]
          || [[$driver getMaster] getType] ne "CORE"} {
        continue
      }
      set old [[$driver getMaster] getName]
      foreach candidate [eco_larger_masters $old] {
        eco_swap $name $candidate
        if {![eco_fits_in_place $driver] || [sta::worst_slack -min] < $hold_floor} {
          eco_swap $name $old
          continue
        }
        lappend resized $name
        puts "ECO: $name $old -> $candidate in place"
        break
      }
    }
  }
  puts "ECO: slew upsizing: [llength [lsort -unique $pins]] pins over the limit, [llength $resized] drivers resized in place"
  return $resized
}
