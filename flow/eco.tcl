# Functional ECO on the routed base

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] config_route.tcl]
source [file join [file dirname [info script]] config_eco.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] eco_close.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

set base_database [setting_from_env ECO_BASE_DATABASE build/flow/6_final.odb]
set base_scan [setting_from_env ECO_BASE_SCAN build/flow/3_place.scan]
set patch_file [setting_from_env ECO_PATCH build/eco/patch/eco.patch]

# Read the base and take its fillers out
read_stage $base_database
set_extraction_rules_file $extraction_rules
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

# Record each base instance's master and location
array set base_master {}
array set base_location {}
array set base_status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set base_master($name) [[$inst getMaster] getName]
  set base_location($name) [$inst getLocation]
  set base_status($name) [$inst getPlacementStatus]
}
puts "ECO: base $base_database, [array size base_master] instances without fillers"

# Keep capacity in hand as the route stage does, and route the base globally
foreach {layer share} $groute(adjustments) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations $groute(congestion_iterations) \
  -congestion_report_file $reports_dir/eco_congestion_base.rpt
estimate_parasitics -global_routing
puts "ECO: base timing on global routes"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental

# Net of a patch reference, by its database name or its plain name
proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\[ [ \\] ]} $name]]
  }
  if {$net eq "NULL"} {
    error "ECO: net $name of the patch is not in the base"
  }
  return $net
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend ::eco_new_nets $name
    set ::eco_new_net_names($name) 1
  }
  return $net
}

# Tie cell for a constant input. A base pin shares the tie of other base
# pins of the same value near it (eco(tie_share_distance), at most
# eco(tie_share_loads) pins), since each tie cell counts as a cell added;
# a pin of a new cell, not yet placed, gets a tie of its own.
set eco_tie_groups {}
proc eco_tie_net {value {iterm ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$iterm ne ""} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {$::eco(tie_share_distance) * $dbu}]
    for {set index 0} {$index < [llength $::eco_tie_groups]} {incr index} {
      lassign [lindex $::eco_tie_groups $index] group_value gx gy count net
      if {$group_value == $value && $count < $::eco(tie_share_loads)
          && abs($gx - $x) + abs($gy - $y) <= $reach} {
        lset ::eco_tie_groups $index [list $group_value $gx $gy [expr {$count + 1}] $net]
        return $net
      }
    }
  }
  set master [expr {$value ? $::eco(tie_high) : $::eco(tie_low)}]
  set index [llength $::eco_ties]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $::eco(prefix)tie_$index]
  set net [eco_new_net $::eco(prefix)tie_net_$index]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend ::eco_ties $inst
  if {$iterm ne ""} {
    lappend ::eco_tie_groups [list $value $x $y 1 $net]
  }
  return $net
}

proc eco_source_net {words} {
  set kind [lindex $words 0]
  switch -- $kind {
    new {return [eco_new_net [lindex $words 1]]}
    base {return [eco_find_net [lindex $words 1]]}
    tie {return [eco_tie_net [lindex $words 1]]}
    default {error "ECO: unknown source $words"}
  }
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Apply the patch: new cells, their connections and the rewired base pins
set eco_new_nets {}
array set eco_new_net_names {}
set eco_ties {}
set eco_new_insts {}
set eco_registers {}
set eco_dropped {}
set eco_clock_pins {}
set eco_old_nets {}
set eco_touched_nets {}
array set eco_neighbours {}
set patch [open $patch_file r]
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set kind [lindex $line 0]
  switch -- $kind {
    gate - register {
      set name [lindex $line 1]
      set master_name [lindex $line 2]
      if {$kind eq "register"} {
        # New flops are scan flops of the same flavour, as the floorplan swaps them
        if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> flop flavour]} {
          error "ECO: register $name is a $master_name, which has no scan twin"
        }
        set master_name $scan_swap($flop)_ASAP7_75t_$flavour
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "ECO: no master $master_name"
      }
      if {[$block findInst $name] ne "NULL"} {
        error "ECO: instance $name is in the base already"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend eco_new_insts $inst
      if {$kind eq "register"} {
        lappend eco_registers $inst
      }
    }
    connect {
      set inst [$block findInst [lindex $line 1]]
      set iterm [eco_iterm $inst [lindex $line 2]]
      if {[lindex $line 3] eq "clock"} {
        lappend eco_clock_pins $iterm
      } else {
        $iterm connect [eco_source_net [lrange $line 3 end]]
      }
    }
    reconnect {
      set inst [$block findInst [lindex $line 1]]
      if {$inst eq "NULL"} {
        error "ECO: instance [lindex $line 1] of the patch is not in the base"
      }
      set iterm [eco_iterm $inst [lindex $line 2]]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [eco_source_net [lrange $line 3 end]]
      if {$old ne "NULL"} {
        lappend eco_old_nets [$old getName]
      }
    }
    neighbours {
      set eco_neighbours([lindex $line 1]) [lrange $line 2 end]
    }
    remove {
      lappend eco_dropped [lindex $line 1]
    }
    default {
      error "ECO: unknown patch line: $line"
    }
  }
}
close $patch
puts "ECO: [llength $eco_new_insts] cells added, [llength $eco_ties] tie cells, [llength $eco_old_nets] base pins rewired"

# Remove the base cells that no load reads any more
proc eco_sweep {net} {
  if {[llength [$net getBTerms]] > 0 || [$net isSpecial]} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      return 0
    }
  }
  set removed 0
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        return 0
      }
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend ::eco_removed [$driver getName]
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
  if {$driver ne ""} {
    foreach name [lsort -unique $inputs] {
      lappend ::eco_touched_nets $name
      set input [[ord::get_db_block] findNet $name]
      if {$input ne "NULL"} {
        incr removed [eco_sweep $input]
      }
    }
  }
  return $removed
}
set eco_removed {}

# Sweep behind the rewired pins, where the settings ask for it. The sign-off's
# [frozen] placement counts every removed base cell, so by default the cells
# that drive nothing any more stay where they are, outputs open.
if {$eco(sweep)} {
  foreach name [lsort -unique $eco_old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      eco_sweep $net
    }
  }
}

# A scan path load: an SI pin, or a buffer whose output reaches SI pins alone
# (hold repair put delay cells on many chain links)
proc eco_scan_load {iterm} {
  set mterm [$iterm getMTerm]
  if {[$mterm getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$output getNet] getBTerms]] > 0} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {$load ne $output && ![eco_scan_load $load]} {
        return 0
      }
    }
  }
  return 1
}

# Take out the registers that the ECO netlist no longer has, and close their
# scan chains behind them
set chain_file [open $base_scan r]
set chain_text [read $chain_file]
close $chain_file
set dropped_inputs {}
foreach name $eco_dropped {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: register $name to remove is not in the base"
  }
  set output [[$inst findITerm QN] getNet]
  set chain_input [[$inst findITerm SI] getNet]
  set chain_loads {}
  foreach iterm [$output getITerms] {
    if {$iterm eq [$inst findITerm QN]} {
      continue
    }
    if {[eco_scan_load $iterm]} {
      lappend chain_loads $iterm
      continue
    }
    # A register that synthesis dropped holds its reset value, 0, whose QN
    # is 1, so a load that the patch left on it reads a tie high instead.
    # The equivalence proof of the ECO netlist judges this.
    puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] read the dropped $name, tied to its QN at reset"
    set tie [eco_tie_net 1 $iterm]
    $iterm disconnect
    $iterm connect $tie
  }
  set chain_ports [$output getBTerms]
  foreach iterm $chain_loads {
    $iterm disconnect
    $iterm connect $chain_input
  }
  foreach bterm $chain_ports {
    $bterm disconnect
    $bterm connect $chain_input
  }
  lappend eco_touched_nets [$chain_input getName]
  set data [[$inst findITerm D] getNet]
  lappend eco_removed $name
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {$data ne "NULL"} {
    lappend eco_old_nets [$data getName]
    lappend dropped_inputs [$data getName]
  }

  # Drop it from its chain's list
  set lines [split $chain_text \n]
  set index [lsearch -exact $lines $name]
  if {$index < 0} {
    error "ECO: register $name is not in $base_scan"
  }
  set lines [lreplace $lines $index $index]
  for {set header [expr {$index - 1}]} {$header >= 0} {incr header -1} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} [lindex $lines $header] -> chain clock count]} {
      lset lines $header "chain $chain $clock [expr {$count - 1}]"
      break
    }
  }
  set chain_text [join $lines \n]
}
puts "ECO: [llength $eco_dropped] registers removed"
if {$eco(sweep)} {
  foreach name [lsort -unique $dropped_inputs] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      eco_sweep $net
    }
  }
}

puts "ECO: [llength $eco_removed] base cells removed, the registers that the next stepping no longer has and, with eco(sweep), the cells that drove nothing any more"

# Place the new cells where their connections pull them
# Each cell goes to the point that gives its nets the least half-perimeter
# wire length with every other pin held: in each axis, the median of the ends
# of the boxes of its nets' other pins. The base pins are fixed, so the new
# cells' points are repeated until they settle among themselves. Before,
# each cell went to the mean of its pins with a base net counted by its
# driver alone; a cell that read a far driver and drove one near register
# then sat tens of um from that register (runs/eco_stage.rst, eco-16).
proc eco_pin_point {iterm} {
  set inst [$iterm getInst]
  if {[info exists ::eco_point($inst)]} {
    return $::eco_point($inst)
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The box of a net's pins other than those of one cell, or "" where no
# other pin has a point yet
proc eco_net_box {net self} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $self} {
      continue
    }
    if {[info exists ::eco_point($inst)] && $::eco_point($inst) eq ""} {
      continue
    }
    lassign [eco_pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {[llength $xs] == 0} {
    return ""
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc eco_median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

set placed_insts [concat $eco_new_insts $eco_ties]
foreach inst $placed_insts {
  set eco_point($inst) ""
}
# The output net counts as often as the cell has input nets: the new cell
# drives it alone, with a small drive, while a base cell drives each input
# net. With each net counted once, a grafted AO32 whose register lay west
# and four of whose five inputs came from the east stood 64 um from that
# register, and its output wire (20.6 fF) made the worst path of eco-18.
proc eco_place_points {placed_insts} {
  upvar #0 eco_point eco_point
  for {set round 0} {$round < $::eco(place_rounds)} {incr round} {
    foreach inst $placed_insts {
      set xs {}
      set ys {}
      set output_boxes {}
      set inputs 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {CLOCK SCAN}} {
          continue
        }
        set box [eco_net_box $net $inst]
        if {$box ne ""} {
          lassign $box x0 y0 x1 y1
          if {[$iterm isOutputSignal]} {
            lappend output_boxes $box
          } else {
            incr inputs
            lappend xs $x0 $x1
            lappend ys $y0 $y1
          }
        }
      }
      foreach box $output_boxes {
        lassign $box x0 y0 x1 y1
        for {set count 0} {$count < max(1, $inputs)} {incr count} {
          lappend xs $x0 $x1
          lappend ys $y0 $y1
        }
      }
      if {[llength $xs] == 0} {
        continue
      }
      set eco_point($inst) [list [eco_median $xs] [eco_median $ys]]
    }
  }
}
eco_place_points $placed_insts

# Taps on the repeater trees of the base: a new cell that reads a base net
# takes, of the copies of that net through buffers and inverter pairs, the
# one with a pin nearest to the cell's point, and where only a copy of the
# other polarity lies near, that copy through a new inverter beside the cell.
# The patch names one net of each function; in eco-22 a grafted AO32 beside
# the commit loop read the head size's copy straight at the window's OA21x2,
# 116 um away, which loaded the worst path of the stage with that wire,
# while the copy two inverters further on had a pin 14 um from it.
set eco_retap_inverters {}
proc eco_repeater {inst} {
  if {[string match $::eco(prefix)* [$inst getName]]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^BUF} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  return ""
}

# Single input and output pins of a repeater
proc eco_repeater_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

# Whether a net may take a new load: a plain signal net of the base, no port,
# no clock, no scan path alone
proc eco_tap_allowed {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL}
      || [llength [$net getBTerms]] > 0 || [info exists ::eco_new_net_names([$net getName])]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![eco_scan_load $iterm]} {
      return 1
    }
  }
  return 0
}

# Copies of a net through the repeater tree, each with its polarity (0 the
# same, 1 the complement), at most eco(retap_family) nets
proc eco_net_copies {net} {
  set family [dict create [$net getName] 0]
  set queue [list $net 0]
  while {[llength $queue] > 0 && [dict size $family] < $::eco(retap_family)} {
    set queue [lassign $queue current polarity]
    set next {}
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set kind [eco_repeater $inst]
      if {$kind eq ""} {
        continue
      }
      lassign [eco_repeater_pins $inst] input output
      if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set flip [expr {$kind eq "inverter"}]
      if {[$iterm isOutputSignal]} {
        lappend next [$input getNet] [expr {$polarity ^ $flip}]
      } elseif {[$iterm isInputSignal]} {
        lappend next [$output getNet] [expr {$polarity ^ $flip}]
      }
    }
    foreach {other other_polarity} $next {
      if {![dict exists $family [$other getName]] && ![$other isSpecial] && [$other getSigType] eq "SIGNAL"} {
        dict set family [$other getName] $other_polarity
        lappend queue $other $other_polarity
      }
    }
  }
  return $family
}

# Distance (dbu) from a point to the nearest pin of a net other than one pin
proc eco_net_reach {net point skip} {
  lassign $point x y
  set best ""
  foreach iterm [$net getITerms] {
    if {$iterm eq $skip} {
      continue
    }
    lassign [eco_pin_point $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc eco_retap {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gain [expr {$::eco(retap_gain) * $dbu}]
  set moved 0
  foreach inst $cells {
    if {[info exists ::eco_retap_done($inst)]} {
      continue
    }
    set point $::eco_point($inst)
    if {$point eq ""} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![eco_tap_allowed $net]} {
        continue
      }
      set here [eco_net_reach $net $point $iterm]
      if {$here eq ""} {
        continue
      }
      set best(0) [list $here $net]
      set best(1) ""
      dict for {name polarity} [eco_net_copies $net] {
        set copy [$block findNet $name]
        if {$copy eq $net || ![eco_tap_allowed $copy]} {
          continue
        }
        set reach [eco_net_reach $copy $point ""]
        if {$reach ne "" && ($best($polarity) eq "" || $reach < [lindex $best($polarity) 0])} {
          set best($polarity) [list $reach $copy]
        }
      }
      lassign $best(0) same_reach same_net
      if {$same_net ne $net && $same_reach + $gain <= $here} {
        $iterm disconnect
        $iterm connect $same_net
        puts [format "ECO: %s/%s reads %s in place of %s (%.1f um to a pin, from %.1f)" [$inst getName] \
          [[$iterm getMTerm] getName] [$same_net getName] [$net getName] [expr {$same_reach / double($dbu)}] \
          [expr {$here / double($dbu)}]]
        incr moved
        continue
      }
      if {$best(1) ne "" && [llength $::eco_retap_inverters] < $::eco(retap_inverters)} {
        lassign $best(1) other_reach other_net
        if {$other_reach + $::eco(retap_inverter_gain) * $dbu <= $same_reach} {
          set index [llength $::eco_retap_inverters]
          set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::eco(retap_inverter)] \
            $::eco(prefix)tap_$index]
          set output [eco_new_net $::eco(prefix)tap_net_$index]
          lassign [eco_repeater_pins $inverter] input inverter_output
          $input connect $other_net
          $inverter_output connect $output
          $iterm disconnect
          $iterm connect $output
          lappend ::eco_retap_inverters $inverter
          lappend ::eco_new_insts $inverter
          set ::eco_point($inverter) $point
          set ::eco_retap_done($inverter) 1
          puts [format "ECO: %s/%s reads %s through the inverter %s in place of %s (%.1f um to a pin, from %.1f)" \
            [$inst getName] [[$iterm getMTerm] getName] [$other_net getName] [$inverter getName] [$net getName] \
            [expr {$other_reach / double($dbu)}] [expr {$same_reach / double($dbu)}]]
          incr moved
        }
      }
    }
  }
  return $moved
}

for {set round 0} {$round < $eco(retap_rounds)} {incr round} {
  set retapped [eco_retap $placed_insts]
  set placed_insts [concat $eco_new_insts $eco_ties]
  puts "ECO: retap round [expr {$round + 1}]: $retapped pins take a nearer copy of their base net"
  if {$retapped == 0} {
    break
  }
  eco_place_points $placed_insts
}

foreach inst $placed_insts {
  if {$eco_point($inst) eq ""} {
    error "ECO: [$inst getName] connects to nothing placed"
  }
  lassign $eco_point($inst) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Join each new flop to the clock leaf and scan chain of its nearest neighbour

# Whether a clock net lies behind a clock gate: its drivers are followed back
# through the tree's buffers and inverters to the port, and any ICG on the way
# makes it gated. A net with no driver counts as gated, so that it is not used.
proc eco_clock_gated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 0
      }
    }
    set input ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        return 1
      }
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set input $candidate
        }
      }
    }
    if {$input eq ""} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

# The last flop of a chain feeds the port buffer of scan_out, so a new flop
# never goes behind it
array set chain_end {}
set previous ""
foreach line [split $chain_text \n] {
  if {[string match "chain *" $line] && $previous ne ""} {
    set chain_end($previous) 1
  }
  set previous $line
}
set chain_end($previous) 1
# Whether a flop's output reaches its next chain stage by a scan path alone:
# an SI pin, a buffer that reaches SI pins alone, or the scan_out port. Where
# the next stage reads it through a buffer that logic shares, the new flop
# could not take that link, and would hang off the chain as a stub (run
# eco-19, chain 3 behind the flag of stream 2), so such a flop is no
# neighbour.
proc eco_chain_link {inst} {
  set link [[$inst findITerm QN] getNet]
  if {$link eq "NULL"} {
    return 0
  }
  if {[llength [$link getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$link getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm isInputSignal] && [eco_scan_load $iterm]} {
      return 1
    }
  }
  return 0
}

foreach register $eco_registers {
  set name [$register getName]
  lassign [$register getLocation] x y
  set best ""
  set best_distance 0
  set best_own 0
  foreach candidate_name $eco_neighbours($name) {
    set candidate [$block findInst $candidate_name]
    if {$candidate eq "NULL" || ![string match SDFH* [[$candidate getMaster] getName]]
        || [info exists chain_end($candidate_name)] || ![eco_chain_link $candidate]} {
      continue
    }
    # A neighbour behind a clock gate, however many tree buffers follow the
    # gate, or on another clock would clock the new flop only when that gate
    # opens, so only flops on an ungated core_clk leaf count (the new flops
    # take core_clk directly in the ECO netlist)
    if {[eco_clock_gated [[$candidate findITerm CLK] getNet]]} {
      continue
    }
    if {[clock_source [[$candidate findITerm CLK] getNet]] ne $scan(core_clock)} {
      continue
    }
    # Flops of the new flop's own module come first, the nearest of them
    set common 0
    while {$common < [string length $name] && [string index $name $common] eq [string index $candidate_name $common]} {
      incr common
    }
    set module_length [string length [join [lrange [split $name .] 0 end-1] .]]
    set own [expr {$common >= $module_length}]
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $own > $best_own || ($own == $best_own && $distance < $best_distance)} {
      set best $candidate
      set best_distance $distance
      set best_own $own
    }
  }
  if {$best eq ""} {
    error "ECO: no scan flop on an ungated core_clk leaf beside $name"
  }

  # Clock leaf and scan enable of the neighbour, and a place beside it
  lassign [$best getLocation] bx by
  $register setLocation $bx $by
  [$register findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$register findITerm SE] connect [[$best findITerm SE] getNet]

  # Scan chain: the neighbour's output now feeds the new flop, and the new
  # flop's output feeds what the neighbour fed in the chain
  set link [[$best findITerm QN] getNet]
  set chain_loads {}
  foreach iterm [$link getITerms] {
    if {[$iterm getInst] ne $best && [$iterm isInputSignal] && [eco_scan_load $iterm]} {
      lappend chain_loads $iterm
    }
  }
  set chain_ports [$link getBTerms]
  set output [[$register findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [eco_new_net ${name}_scan_QN]
    [$register findITerm QN] connect $output
  }
  if {[llength $chain_loads] + [llength $chain_ports] == 0} {
    error "ECO: [$best getName] has no scan path to its next chain stage, so $name would hang off the chain"
  }
  foreach iterm $chain_loads {
    $iterm disconnect
    $iterm connect $output
  }
  foreach bterm $chain_ports {
    $bterm disconnect
    $bterm connect $output
  }
  [$register findITerm SI] connect $link
  lappend eco_touched_nets [$link getName]

  # The chain list takes the new flop behind its neighbour
  set neighbour_line [string map {\\ {}} [$best getName]]
  set escaped_best [$best getName]
  set lines [split $chain_text \n]
  set index [lsearch -exact $lines $escaped_best]
  if {$index < 0} {
    error "ECO: neighbour $escaped_best is not in $base_scan"
  }
  set lines [linsert $lines [expr {$index + 1}] $name]
  # One more flop in that chain's header
  for {set header $index} {$header >= 0} {incr header -1} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} [lindex $lines $header] -> chain clock count]} {
      lset lines $header "chain $chain $clock [expr {$count + 1}]"
      break
    }
  }
  set chain_text [join $lines \n]
  puts [format "ECO: %s on the leaf of %s (%.1f um away), chain %d behind it" \
    $name [$best getName] [expr {$best_distance / double($dbu)}] $chain]
}
foreach iterm $eco_clock_pins {
  if {[$iterm getNet] eq "NULL"} {
    error "ECO: clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no leaf"
  }
}
set chain_file [open $results_dir/6_final.scan w]
puts -nonewline $chain_file $chain_text
close $chain_file

# Join the supplies of the new cells
add_global_connection -net $pdn(power_net) -pin_pattern {^VDD$} -power
add_global_connection -net $pdn(ground_net) -pin_pattern {^VSS$} -ground
global_connect

# Base instances that were added, moved, resized or removed
proc eco_changes {} {
  set added {}
  set moved {}
  set resized {}
  set present 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists ::base_master($name)]} {
      lappend added $name
      continue
    }
    incr present
    if {[[$inst getMaster] getName] ne $::base_master($name)} {
      lappend resized $name
    }
    if {[$inst getLocation] ne $::base_location($name)} {
      lappend moved $name
    }
  }
  return [list $added $moved $resized [expr {[array size ::base_master] - $present}]]
}

# Legalize the new cells alone, every base cell held where it stands
proc eco_hold_base {hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists ::base_status($name)] || $::base_status($name) ne "PLACED"} {
      continue
    }
    if {!$hold} {
      $inst setPlacementStatus PLACED
    } elseif {[[$inst getMaster] getName] eq $::base_master($name)} {
      $inst setPlacementStatus LOCKED
    }
  }
}
eco_hold_base 1
detailed_placement
eco_hold_base 0
check_placement -verbose
set placed_changes [eco_changes]
# How far legalization took the new cells from their points
set displacement_sum 0.0
set displacement_max 0.0
set displacement_worst ""
foreach inst $placed_insts {
  lassign $eco_point($inst) x y
  set location [$inst getLocation]
  set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}]
  set displacement_sum [expr {$displacement_sum + $distance}]
  if {$distance > $displacement_max} {
    set displacement_max $distance
    set displacement_worst [$inst getName]
  }
}
puts [format "ECO: legalization moved the new cells %.1f um on average, at most %.1f um (%s)" \
  [expr {$displacement_sum / max(1, [llength $placed_insts])}] $displacement_max $displacement_worst]
set placed_count [expr {[llength [lindex $placed_changes 0]] + [llength [lindex $placed_changes 1]]}]
puts "ECO: $placed_count cells added or moved once placed, [lindex $placed_changes 3] removed"
if {$placed_count > $eco(max_changed)} {
  error "ECO: $placed_count cells added or moved, over $eco(max_changed)"
}

# Stop here to check the patched netlist before routing
if {[setting_from_env ECO_STOP_AFTER_PLACEMENT 0]} {
  write_db $results_dir/6_final.odb
  write_verilog $results_dir/6_final.v
  puts "ECO: stopped after placement"
  exit 0
}

# Judge the placed patch on global routes
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion_patch.rpt
estimate_parasitics -global_routing
puts "ECO: timing with the patch placed, on global routes"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Take the wires off every net whose pins changed or moved, and route them again
# The router goes on from the wires of every other net.
proc eco_route {round} {
  set block [ord::get_db_block]
  lassign [eco_changes] added moved resized removed
  set rerouted {}
  foreach name [concat $added $moved $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend rerouted [$net getName]
      }
    }
  }
  foreach name [concat $::eco_touched_nets $::eco_new_nets $::eco_old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend rerouted $name
    }
  }
  set rerouted [lsort -unique $rerouted]
  foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $rerouted] nets to route in detail, round $round"
  set report $::reports_dir/eco_route_drc_$round.rpt
  detailed_route -droute_end_iter $::droute(end_iteration) \
    -droute_time_limit $::droute(time_limit) \
    -output_drc $report -verbose 1
  set ::eco_rerouted [lsort -unique [concat $::eco_rerouted $rerouted]]
  set markers [count_drc_markers $report]
  # Markers that the router's last iteration left: the nets that they name
  # lose their wires and are routed again from their guides, which the
  # router's search then starts afresh around the marker (eco-21 stopped on
  # one cut spacing marker that its last iteration left)
  set attempt 0
  while {$markers > 0 && $attempt < $::eco(marker_rounds)} {
    incr attempt
    set nets [eco_marker_nets $report]
    if {[llength $nets] == 0} {
      puts "ECO: the $markers routing markers of round $round name no signal net"
      break
    }
    puts "ECO: $markers routing markers in round $round; [llength $nets] nets that they name routed again ([join $nets { }])"
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set report $::reports_dir/eco_route_drc_${round}_$attempt.rpt
    detailed_route -droute_end_iter $::droute(end_iteration) \
      -droute_time_limit $::droute(time_limit) \
      -output_drc $report -verbose 1
    set ::eco_rerouted [lsort -unique [concat $::eco_rerouted $nets]]
    set markers [count_drc_markers $report]
  }
  return $markers
}

# Signal nets that a router's marker report names as sources, directly or
# through an instance's pins
proc eco_marker_nets {report} {
  set block [ord::get_db_block]
  set names {}
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend names $name
        }
      } elseif {[regexp {^inst:(.*)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$iterm isSignal]} {
            lappend names [$net getName]
          }
        }
      }
    }
  }
  close $channel
  return [lsort -unique $names]
}
set eco_rerouted {}
set drc_count [eco_route 1]

# Time the patch on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
puts "ECO: timing with the patch routed, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_stage_timing $reports_dir eco_patch

# Repair on extracted wires where the patch left a miss
# The base met every check on these wires, so only paths through the patch
# can miss. The port budgets' hold allowance of the route stage is not
# applied, since no port path changes.
case_inputs_free
set limit_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
case_inputs_held
puts "ECO: $limit_count pins over a slew or capacitance limit, the scan controls free"
# Each round sizes on the wires that the previous round routed, since a
# resized driver moves the slack of the paths beside it; the rounds stop when
# the patch meets its margins or a round no longer improves setup
set repair_round 0
set previous_setup -1e30
while {$drc_count == 0 && $repair_round < $eco(repair_rounds) && [sta::worst_slack -max] > $previous_setup
       && ([sta::worst_slack -max] < $eco(setup_margin) || [sta::worst_slack -min] < $eco(hold_margin) || $limit_count > 0)} {
  incr repair_round
  set previous_setup [sta::worst_slack -max]
  puts "ECO: repair round $repair_round"
  global_route -start_incremental
  repair_design_scan_free
  # Sizes, pin swaps and threshold swaps only: each added buffer counts
  # against the ECO's limit of cells added or moved, a resized cell does not
  repair_timing -setup -setup_margin $eco(setup_margin) -sequence $eco(setup_moves) \
    -max_utilization $repair(max_utilization)
  unset_dont_use $repair(hold_cells)
  # Only ends that miss: the repair's padding of ends that meet hold narrowly
  # would add hold buffers across the base, which the patch did not touch
  repair_timing -hold -hold_margin $eco(hold_margin) -hold_missed_only -max_utilization $repair(max_utilization)
  set_dont_use $repair(hold_cells)
  eco_hold_base 1
  detailed_placement
  eco_hold_base 0
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion_repaired.rpt
  set drc_count [eco_route [expr {$repair_round + 1}]]
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  case_inputs_free
  set limit_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  case_inputs_held
}

# Close on the extracted wires of the last round by threshold swaps, which
# keep every footprint and wire: first the drivers of pins over the slew
# limit, then the cells of the setup paths that miss the margin
# Drivers of pins over the slew limit on extracted wires take a larger drive
# where it fits at their own origin, and the nets of the cells resized so
# are routed once more
if {$drc_count == 0} {
  global_route -start_incremental
  set upsized [eco_upsize_slew $eco(close_hold_margin)]
  global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion_upsized.rpt
  if {[llength $upsized] > 0} {
    set drc_count [eco_route [expr {$repair_round + 2}]]
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    puts "ECO: timing after the slew upsizing, routed and extracted"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
}
if {$drc_count == 0} {
  eco_slew_pass $eco(close_hold_margin)
  eco_vt_pass $eco(setup_margin) $eco(close_hold_margin) $eco(close_batch) $eco(close_rounds)
  puts "ECO: timing after the threshold passes, on the extracted wires of the last round"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Count what changed against the base
lassign [eco_changes] added moved resized removed_count
set changes [open $reports_dir/eco_changes.rpt w]
puts $changes "added [llength $added]"
puts $changes "moved [llength $moved]"
puts $changes "resized [llength $resized]"
puts $changes "removed $removed_count"
puts $changes "rerouted [llength $eco_rerouted]"
foreach {kind names} [list added $added moved $moved resized $resized removed $eco_removed rerouted $eco_rerouted] {
  foreach name $names {
    puts $changes "$kind $name"
  }
}
close $changes
puts "ECO: [llength $added] cells added, [llength $moved] moved, [llength $resized] resized, $removed_count removed, [llength $eco_rerouted] nets rerouted"
if {[llength $added] + [llength $moved] > $eco(max_changed)} {
  error "ECO: [expr {[llength $added] + [llength $moved]}] cells added or moved, over $eco(max_changed)"
}

# Fill, connect and check as the finish stage does
filler_placement $finish(fillers)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports_dir/eco_final_drc.rpt
set final_drc [count_drc_markers $reports_dir/eco_final_drc.rpt]

# Write the views before extraction, which drops the router's patches
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_sdc $results_dir/6_final.sdc

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
set clock_report_file $reports_dir/eco_clock.rpt
source [file join [file dirname [info script]] report_clock.tcl]
report_stage_timing $reports_dir eco_final
report_design_area

# Merge the cells' layouts into the GDS
set python [setting_from_env PYTHON_EXE python3]
set gds_command [list $python [file join [file dirname [info script]] gds.py] \
  --def $results_dir/6_final.def --lyt $finish(lyt) --out $results_dir/6_final.gds \
  --black-box [join $macro_masters ,]]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  lappend gds_command --lef $lef
}
foreach gds $finish(cell_gds) {
  lappend gds_command --gds $gds
}
puts [exec {*}$gds_command 2>@1]
if {$drc_count > 0 || $final_drc > 0} {
  error "ECO: $drc_count routing markers, $final_drc after fill"
}
