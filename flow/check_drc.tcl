# Rule check of a routed stage

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] config_route.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

# Read the stage as the router had it, or a DEF with the LEFs alone
set checkpoint [setting_from_env DRC_CHECKPOINT $results_dir/6_final.odb]
puts "Check: reading $checkpoint"
if {[file extension $checkpoint] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $checkpoint
} else {
  read_stage $checkpoint
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the gcell grid, and with it the tiles of the check, when asked
set gcell_grid [$block getGCellGrid]
set gcell_step [expr {[lindex [$gcell_grid getGridX] 1] - [lindex [$gcell_grid getGridX] 0]}]
set gcell_shift [expr {round([setting_from_env DRC_GCELL_SHIFT 0] * $dbu)}]
if {$gcell_shift != 0} {
  set die [$block getDieArea]
  $gcell_grid resetGrid
  $gcell_grid addGridPatternX $gcell_shift [expr {([$die xMax] - $gcell_shift) / $gcell_step}] $gcell_step
  $gcell_grid addGridPatternY $gcell_shift [expr {([$die yMax] - $gcell_shift) / $gcell_step}] $gcell_step
  puts "Check: gcell grid moved by [expr {$gcell_shift / double($dbu)}] um"
}

# Check the area, by default the die's west strip
set die [$block getDieArea]
set area [setting_from_env DRC_AREA [list 0 0 20 [expr {[$die yMax] / double($dbu)}]]]
set box [lmap value $area {expr {round($value * $dbu)}}]
set report [setting_from_env DRC_REPORT $reports_dir/check_drc.rpt]
if {[setting_from_env DRC_SORT_ONLY 0]} {
  puts "Check: sorting the markers of $report"
} else {
  puts "Check: rules over $area um"
  drt::check_drc -box $box -output_file $report
}
set marker_count [count_drc_markers $report]

# Collect the port pins, port buffers and blockages
set near [expr {round(0.2 * $dbu)}]
proc grown {rect margin} {
  list [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
    [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]
}
proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
set pin_boxes {}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend pin_boxes [list [[$shape getTechLayer] getName] [grown $shape $near]]
    }
  }
  foreach iterm [$net getITerms] {
    dict set port_buffers [[$iterm getInst] getName] 1
  }
}
set blockage_boxes {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  lappend blockage_boxes [list [[$shape getTechLayer] getName] [grown $shape $near]]
}
foreach blockage [$block getBlockages] {
  lappend blockage_boxes [list {} [grown [$blockage getBBox] $near]]
}

# Find the tile edges of OpenROAD's bare check
# That check works in tiles of seven gcells and reports false markers within
# 0.05 um of their edges, which lie half a tile off the gcell grid's origin.
set tile [expr {7 * $gcell_step}]
set tile_origin [list [lindex [$gcell_grid getGridX] 0] [lindex [$gcell_grid getGridY] 0]]
set band [expr {round(0.05 * $dbu)}]
proc on_tile_edge {low high origin} {
  set middle [expr {($low + $high) / 2.0 - $origin}]
  set edge [expr {$origin + (round($middle / $::tile - 0.5) + 0.5) * $::tile}]
  expr {$low - $::band <= $edge && $edge <= $high + $::band}
}

# Sort each marker by what it touches and where it lies
set kinds [dict create]
set sorted 0
set type ""
set sources {}
set channel [open $report r]
while {[gets $channel line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set type [string trim $type]
    continue
  }
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    continue
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      $line -> x0 y0 x1 y1 layer]} {
    continue
  }
  set marker [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  set kind other
  foreach source $sources {
    if {[regexp {^net:(VDD|VSS)$} $source]} {
      set kind "power grid"
    }
    if {[regexp {^inst:(.*)$} $source -> name] && [dict exists $port_buffers $name]} {
      set kind "port buffer"
    }
  }
  foreach item $pin_boxes {
    lassign $item pin_layer pin_box
    if {$pin_layer eq $layer && [touches $marker $pin_box]} {
      set kind "port pin"
    }
  }
  if {$kind eq "other"} {
    foreach item $blockage_boxes {
      lassign $item blockage_layer blockage_box
      if {$blockage_layer in [list {} $layer] && [touches $marker $blockage_box]} {
        set kind "blockage"
      }
    }
  }
  lassign $marker low_x low_y high_x high_y
  lassign $tile_origin origin_x origin_y
  set location inner
  if {[on_tile_edge $low_x $high_x $origin_x] || [on_tile_edge $low_y $high_y $origin_y]} {
    set location "tile edge"
  }
  dict incr kinds "$location | $kind | $type | $layer"
  puts [format "Marker: %-9s | %-13s | %-21s | %-3s | (%.3f %.3f) | %s" \
    $location $kind $type $layer $x0 $y0 $sources]
  incr sorted
}
close $channel

# Report the kinds
foreach key [lsort [dict keys $kinds]] {
  puts "Kind: [dict get $kinds $key] | $key"
}
puts "Check: $marker_count markers, $sorted sorted"
