# Floorplan and scan check

set flow_dir [file dirname [info script]]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] && $::env(CHECK_CONFIG) ne "" ? $::env(CHECK_CONFIG) : "$flow_dir/config.tcl"}]
source $config_file
source $flow_dir/scan.tcl
set def_file [setting_from_env CHECK_DEF $results_dir/3_place.def]

# Tolerances of this check
set check(utilization_points) 2.0
set check(aspect_share) 0.02
set check(channel_slack) 2.0
set check(chain_count) 16

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc point_pairs {polygon} {
  set points [$polygon getPoints]
  if {[catch {$points size} count]} {
    return $points
  }
  set pairs {}
  for {set i 0} {$i < $count} {incr i} {
    set point [$points get $i]
    lappend pairs [list [$point x] [$point y]]
  }
  return $pairs
}

proc box_of {object} {
  if {[catch {$object getBBox} box]} {
    set box $object
  }
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {box area} {
  lassign $box x0 y0 x1 y1
  lassign $area a0 b0 a1 b1
  return [expr {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0}]
}

# Read the placed design
puts "Check: $def_file with settings $config_file"
if {![file exists $def_file]} {
  puts "FAIL input: $def_file is missing"
  puts "0 passed, 1 failed"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline and notch
set die_points [point_pairs [$block getDieAreaPolygon]]
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set inner {}
foreach point $die_points {
  lassign $point x y
  set x [microns $x]
  set y [microns $y]
  if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
    lappend inner [list $x $y]
  }
}
set polygon_ok [expr {[llength [lsort -unique $die_points]] == 6 && [llength $inner] == 1}]
verdict outline $polygon_ok "die has [llength [lsort -unique $die_points]] corners, [llength $inner] inside its box"
if {!$polygon_ok} {
  puts "$passed passed, $failed failed"
  exit 1
}
lassign [lindex $inner 0] notch_die_x notch_die_y
set margin $floorplan(core_margin)
set core_width [expr {$die_x1 - $die_x0 - 2 * $margin}]
set core_height [expr {$die_y1 - $die_y0 - 2 * $margin}]
set notch_width [expr {$die_x1 - $notch_die_x}]
set notch_height [expr {$die_y1 - $notch_die_y}]
set notch_x [expr {$notch_die_x - $margin}]
set notch_y [expr {$notch_die_y - $margin}]
set notch_area [list $notch_die_x $notch_die_y $die_x1 $die_y1]
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect / $floorplan(aspect) - 1.0) <= $check(aspect_share)}] \
  [format "core %.2f x %.2f um, ratio %.3f" $core_width $core_height $aspect]
set width_share [expr {$notch_width / $core_width}]
set height_share [expr {$notch_height / $core_height}]
verdict notch_size [expr {abs($width_share - $floorplan(notch_width_share)) <= $check(aspect_share) \
  && abs($height_share - $floorplan(notch_height_share)) <= $check(aspect_share)}] \
  [format "notch %.2f x %.2f um, %.3f of the width and %.3f of the height" \
    $notch_width $notch_height $width_share $height_share]

# Utilization over the L-shaped core
set l_area [expr {$core_width * $core_height - $notch_width * $notch_height}]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used_area / $l_area}]
set target [expr {100.0 * $floorplan(utilization)}]
verdict utilization [expr {abs($utilization - $target) <= $check(utilization_points)}] \
  [format "%.1f%% of %.0f um2, target %.0f%% +- %.1f points" $utilization $l_area $target $check(utilization_points)]

# Nothing in the notch
set notch_insts 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_of $inst] $notch_area]} {
    incr notch_insts
  }
}
set notch_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_of $box] x0 y0 x1 y1
      if {$x1 > $notch_die_x && $y1 > $notch_die_y} {
        incr notch_pins
      }
    }
  }
}
set notch_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps [box_of $wire] $notch_area]} {
        incr notch_wires
      }
    }
  }
}
verdict notch_empty [expr {$notch_insts + $notch_pins + $notch_wires == 0}] \
  "$notch_insts instances, $notch_pins pins, $notch_wires supply wires in the notch"

# Window banks: row by stream, column by bank, pin edges across the channels
proc pin_edge {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  set west 0
  set east 0
  set other 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_of $iterm] p0 q0 p1 q1
    if {$p0 - $x0 < 0.1} {
      incr west
    } elseif {$x1 - $p1 < 0.1} {
      incr east
    } else {
      incr other
    }
  }
  if {$other == 0 && $east == 0 && $west > 0} {
    return west
  }
  if {$other == 0 && $west == 0 && $east > 0} {
    return east
  }
  return mixed
}

set banks [dict create]
set tables {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $floorplan(window_master) && [regexp $floorplan(window_pattern) [$inst getName] -> stream bank]} {
    dict set banks $stream,$bank $inst
  } elseif {$master_name in $floorplan(table_masters)} {
    lappend tables $inst
  }
}
verdict macro_count [expr {[dict size $banks] == 16 && [llength $tables] == 2}] \
  "[dict size $banks] window banks, [llength $tables] tables"

set facing {0 east 1 west 2 east 3 west}
set bad_banks {}
dict for {key inst} $banks {
  lassign [split $key ,] stream bank
  lassign [box_of $inst] x0 y0 x1 y1
  set edge [pin_edge $inst]
  if {$edge ne [dict get $facing $bank] || $x1 > $notch_x + 1e-6} {
    lappend bad_banks "[$inst getName] ($edge)"
    continue
  }
  foreach {other_stream other_bank} [list [expr {$stream - 1}] $bank $stream [expr {$bank - 1}]] {
    if {![dict exists $banks $other_stream,$other_bank]} {
      continue
    }
    lassign [box_of [dict get $banks $other_stream,$other_bank]] a0 b0 a1 b1
    if {($other_stream < $stream && $b1 > $y0 + 1e-6) || ($other_bank < $bank && $a1 > $x0 + 1e-6)} {
      lappend bad_banks "[$inst getName] (order)"
    }
  }
}
verdict macro_order [expr {[llength $bad_banks] == 0}] \
  [expr {[llength $bad_banks] ? "misplaced: [join $bad_banks {, }]" : "16 banks in stream rows and bank columns, west of the notch line, pins toward the channels"}]

set channel_widths {}
set bad_channels {}
for {set stream 0} {$stream < 4} {incr stream} {
  foreach {left right} {0 1 2 3} {
    lassign [box_of [dict get $banks $stream,$left]] a0 b0 a1 b1
    lassign [box_of [dict get $banks $stream,$right]] c0 d0 c1 d1
    set width [expr {$c0 - $a1}]
    lappend channel_widths [format %.2f $width]
    if {abs($width - $floorplan(channel)) > $check(channel_slack)} {
      lappend bad_channels "stream $stream banks $left-$right [format %.2f $width] um"
    }
  }
}
verdict channels [expr {[llength $bad_channels] == 0}] \
  [expr {[llength $bad_channels] ? [join $bad_channels {, }] : "widths [lsort -unique $channel_widths] um"}]

set bad_tables {}
foreach inst $tables {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < $notch_x || $y1 > $notch_y || [pin_edge $inst] ne "west"} {
    lappend bad_tables [$inst getName]
  }
}
verdict tables [expr {[llength $bad_tables] == 0}] \
  [expr {[llength $bad_tables] ? "misplaced: [join $bad_tables {, }]" : "both below the notch in the east part, pins facing west"}]

# Pin sides and layers
proc port_side {name} {
  foreach side {west south north east} {
    foreach pattern $::pins($side) {
      if {[regexp $pattern $name]} {
        return $side
      }
    }
  }
  return none
}

set pin_layers [concat $pins(hor_layers) $pins(ver_layers)]
set allowed_pin_layers {M4 M5 M6 M7}
set bad_sides {}
set bad_layers {}
set side_counts [dict create west 0 south 0 north 0 east 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [port_side $name]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_of $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers || $layer ni $allowed_pin_layers} {
        lappend bad_layers "$name on $layer"
      }
      set on_side [switch $side {
        west {expr {$x0 <= $die_x0 + 1e-6}}
        east {expr {$x1 >= $die_x1 - 1e-6 && $y1 <= $notch_die_y}}
        north {expr {$y1 >= $die_y1 - 1e-6 && $x1 <= $notch_die_x}}
        south {expr {$y0 <= $die_y0 + 1e-6 && $x1 <= $notch_die_x}}
        default {expr {0}}
      }]
      if {!$on_side} {
        lappend bad_sides "$name ($side)"
      }
    }
  }
  if {$side ne "none"} {
    dict incr side_counts $side
  }
}
verdict pin_sides [expr {[llength $bad_sides] == 0}] \
  [expr {[llength $bad_sides] ? "[llength $bad_sides] off their edge, such as [lrange $bad_sides 0 4]" : "west [dict get $side_counts west], south [dict get $side_counts south], north [dict get $side_counts north], east [dict get $side_counts east]"}]
verdict pin_layers [expr {[llength $bad_layers] == 0}] \
  [expr {[llength $bad_layers] ? "[llength $bad_layers] pins on other layers, such as [lrange $bad_layers 0 4]" : "signal pins on $pin_layers"}]

# Routing layers: signals up to M7, M8 and M9 for supply only
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
set top_level [layer_number M7]
set settings_ok [expr {[layer_number $routing(signal_top)] <= $top_level \
  && [layer_number $routing(signal_bottom)] >= 1 \
  && [layer_number $routing(clock_bottom)] >= [layer_number $routing(signal_bottom)] \
  && "M8" in $routing(power_only) && "M9" in $routing(power_only)}]
verdict routing_settings $settings_ok \
  "signals $routing(signal_bottom)-$routing(signal_top), clocks $routing(clock_bottom)-$routing(signal_top), supply only on $routing(power_only)"

set supply_layers {}
set signal_on_top 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$supply} {
        dict set supply_layers $layer 1
      } elseif {$layer in $routing(power_only)} {
        incr signal_on_top
      }
    }
  }
}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set supply_pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
verdict supply_layers [expr {$signal_on_top == 0 && [dict exists $supply_layers M8] \
  && [dict exists $supply_layers M9] && [dict keys $supply_pin_layers] eq "M9"}] \
  "grid on [lsort [dict keys $supply_layers]], supply pins on [dict keys $supply_pin_layers], $signal_on_top signal shapes on $routing(power_only)"

# Scan chains: follow each from its input port through the flops to its output port
proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  set name [[$inst getMaster] getName]
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB|CKINV)} $name]}]
}

proc scan_successors {net depth} {
  set found {}
  if {$depth > 100} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan(out_port)\\\[*" [$bterm getName]]} {
      lappend found port:[$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc scan_enable_source {net depth} {
  set name [$net getName]
  if {[info exists ::enable_source_of($name)]} {
    return $::enable_source_of($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq "" && $depth < 100} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set source [scan_enable_source [$input getNet] [expr {$depth + 1}]]
            if {[string match *INV* [[[$iterm getInst] getMaster] getName]]} {
              set source [expr {[string match !* $source] ? [string range $source 1 end] : "!$source"}]
            }
          }
        }
      }
    }
  }
  set ::enable_source_of($name) $source
  return $source
}

set scan_flops 0
set bad_enables 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    set enable_net [[$inst findITerm SE] getNet]
    if {$enable_net eq "NULL" || [scan_enable_source $enable_net 0] ne $scan(enable_port)} {
      incr bad_enables
    }
  }
}
verdict scan_enable [expr {$bad_enables == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, $bad_enables without $scan(enable_port)"

set chain_lengths {}
set chain_faults {}
set seen [dict create]
for {set k 0} {$k < $check(chain_count)} {incr k} {
  set in_port [$block findBTerm $scan(in_port)\[$k\]]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend chain_faults "chain $k has no input"
    lappend chain_lengths 0
    continue
  }
  set net [$in_port getNet]
  set length 0
  set last ""
  set end ""
  set clocks {}
  while {1} {
    set next [scan_successors $net 0]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $k forks or stops after $length flops"
      break
    }
    set next [lindex $next 0]
    if {[string match port:* $next]} {
      set end [string range $next 5 end]
      break
    }
    if {[dict exists $seen [$next getName]]} {
      lappend chain_faults "chain $k meets [$next getName] twice"
      break
    }
    dict set seen [$next getName] $k
    dict set clocks [clock_source [[$next findITerm CLK] getNet]] 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $k stops at [$last getName]"
      break
    }
  }
  lappend chain_lengths $length
  if {$end ne "$scan(out_port)\[$k\]"} {
    lappend chain_faults "chain $k ends at '$end'"
  }
  set clock [expr {$k < $scan(core_chains) ? $scan(core_clock) : $scan(fabric_clock)}]
  if {[dict keys $clocks] ne $clock} {
    lappend chain_faults "chain $k runs on [dict keys $clocks]"
  }
  if {$last ne "" && [sync_first_stage $last]} {
    lappend chain_faults "chain $k ends on the first stage [$last getName]"
  }
}
set core_lengths [lrange $chain_lengths 0 [expr {$scan(core_chains) - 1}]]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
set balance [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
verdict scan_chains [expr {[llength $chain_faults] == 0 && [dict size $seen] == $scan_flops}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] {, }] : "$check(chain_count) chains hold [dict size $seen] of $scan_flops scan flops, lengths $chain_lengths"}]
verdict scan_balance [expr {$balance <= $scan(balance_limit)}] \
  [format "core chains %d to %d flops (spread %.1f%%, limit %.1f%%)" $shortest $longest \
    [expr {100.0 * $balance}] [expr {100.0 * $scan(balance_limit)}]]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
