# Floorplan

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $thread_count
file mkdir $results_dir $reports_dir

# Read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $top_module
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc to_microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {microns step} {
  return [expr {floor($microns / $step + 1e-9) * $step}]
}

proc snap_near {microns step} {
  return [expr {round($microns / $step) * $step}]
}

proc master_area {master} {
  return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin_master $inst]
  if {$twin ne ""} {
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

# Size the L-shaped core
# Taps take a share of the core that follows from their width and step along a row.
set tap_master [$db findMaster $floorplan(tap_master)]
set tap_share [expr {[to_microns [$tap_master getWidth]] / $floorplan(tap_distance)}]
set expected_area [expr {$macro_area + ($cell_area + $scan_growth) * (1.0 + $floorplan(expected_growth))}]
set l_share [expr {1.0 - $floorplan(notch_width_share) * $floorplan(notch_height_share)}]
set lattice $floorplan(lattice)
if {[llength $floorplan(frozen_core)] == 2} {
  lassign $floorplan(frozen_core) core_width core_height
  puts "Outline: frozen at $core_width x $core_height um"
} else {
  set l_area [expr {$expected_area / ($floorplan(utilization) - $tap_share)}]
  set core_height [expr {sqrt($l_area / ($floorplan(aspect) * $l_share))}]
  set core_width [snap_near [expr {$floorplan(aspect) * $core_height}] $lattice]
  set core_height [snap_near $core_height $lattice]
}
set notch_width [snap_near [expr {$core_width * $floorplan(notch_width_share)}] $lattice]
set notch_height [snap_near [expr {$core_height * $floorplan(notch_height_share)}] $lattice]
set core_l_area [expr {$core_width * $core_height - $notch_width * $notch_height}]
lassign $floorplan(reference_core) reference_width reference_height
puts [format "Outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" \
  $cell_area $scan_growth $macro_area]
puts [format "Outline: core %.2f x %.2f um with notch %.2f x %.2f um, %.0f um2 (reference %s x %s um, %.0f%%)" \
  $core_width $core_height $notch_width $notch_height $core_l_area \
  $reference_width $reference_height \
  [expr {100.0 * $core_l_area / ($reference_width * $reference_height * $l_share)}]]

# Make the die and the core as notched polygons
set margin $floorplan(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set notch_x [expr {$margin + $core_width - $notch_width}]
set notch_y [expr {$margin + $core_height - $notch_height}]
set die_polygon [list 0 0 $die_width 0 \
  $die_width [expr {$notch_y + $margin}] [expr {$notch_x + $margin}] [expr {$notch_y + $margin}] \
  [expr {$notch_x + $margin}] $die_height 0 $die_height]
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]
set core_polygon [list $margin $margin $core_right $margin \
  $core_right $notch_y $notch_x $notch_y $notch_x $core_top $margin $core_top]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $floorplan(site)
source $tracks_script

# Find the window banks and the tables
set window_banks [dict create]
set table_macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $floorplan(window_master)} {
    if {![regexp $floorplan(window_pattern) [$inst getName] -> stream bank]} {
      error "window macro [$inst getName] does not name its stream and bank"
    }
    dict set window_banks $stream,$bank $inst
  } elseif {$master_name in $floorplan(table_masters)} {
    lappend table_macros $inst
  }
}
if {[dict size $window_banks] != 16 || [llength $table_macros] != 2} {
  error "expected 16 window banks and 2 tables, found [dict size $window_banks] and [llength $table_macros]"
}
set window_master [$db findMaster $floorplan(window_master)]
set macro_width [to_microns [$window_master getWidth]]
set macro_height [to_microns [$window_master getHeight]]

# Columns from the notch line westwards; the fakeram pins are on the west edge in R0
# Column 3 sits flush with the notch line, so that no short row is left beside it.
set site [lindex [$block getRows] 0]
set site_width [to_microns [[$site getSite] getWidth]]
set row_height [to_microns [[$site getSite] getHeight]]
set spine $floorplan(spine)
set channel $floorplan(channel)
set array_width [expr {4 * $macro_width + 2 * $channel + $spine}]
set west_strip [expr {$notch_x - $array_width - $margin}]
if {$west_strip < $floorplan(least_strip)} {
  set spine [expr {$spine - ($floorplan(least_strip) - $west_strip)}]
  if {$spine < $floorplan(spine_least)} {
    error "window array does not fit west of the notch line (spine $spine um)"
  }
}
set column_x(3) [expr {$margin + [snap_down [expr {$notch_x - $margin - $macro_width}] $site_width]}]
set column_x(2) [expr {$margin + [snap_down [expr {$column_x(3) - $margin - $channel - $macro_width}] $site_width]}]
set column_x(1) [expr {$margin + [snap_down [expr {$column_x(2) - $margin - $spine - $macro_width}] $site_width]}]
set column_x(0) [expr {$margin + [snap_down [expr {$column_x(1) - $margin - $channel - $macro_width}] $site_width]}]
set column_orient(0) MY
set column_orient(1) R0
set column_orient(2) MY
set column_orient(3) R0

# Rows of the array: one stream per row, stacked on the lattice so pins meet M4 tracks
set row_pitch [expr {ceil($macro_height / $lattice - 1e-9) * $lattice}]
set array_height [expr {3 * $row_pitch + $macro_height}]
set spare_height [expr {$core_height - $array_height}]
set south_strip [snap_near [expr {$spare_height * (1.0 - $floorplan(north_share))}] $lattice]
set north_strip [expr {$spare_height - $south_strip}]
if {$south_strip < $floorplan(least_strip) || $north_strip < $floorplan(least_strip)} {
  error "window array leaves strips of $south_strip and $north_strip um"
}
for {set stream 0} {$stream < 4} {incr stream} {
  for {set bank 0} {$bank < 4} {incr bank} {
    set inst [dict get $window_banks $stream,$bank]
    set y [expr {$margin + $south_strip + $stream * $row_pitch}]
    place_macro -macro_name [$inst getName] -location [list $column_x($bank) $y] \
      -orientation $column_orient($bank) -exact
    $inst setPlacementStatus FIRM
  }
}
puts [format "Array: west strip %.2f um, channels %.2f and %.2f um, spine %.2f um, south strip %.2f um, north strip %.2f um" \
  [expr {$column_x(0) - $margin}] \
  [expr {$column_x(1) - $column_x(0) - $macro_width}] \
  [expr {$column_x(3) - $column_x(2) - $macro_width}] \
  [expr {$column_x(2) - $column_x(1) - $macro_width}] $south_strip $north_strip]

# Keep cells off a strip along each pin edge of the channels
# The placer fills the channels as densely as the spine, and the pin escapes
# then find no room. The blockages are soft, so repair buffers may still go there.
set array_bottom [expr {$margin + $south_strip}]
set array_top [expr {$array_bottom + $array_height}]
foreach {left right} {0 1 2 3} {
  set west_edge [expr {$column_x($left) + $macro_width}]
  set east_edge $column_x($right)
  foreach {x0 x1} [list $west_edge [expr {$west_edge + $floorplan(escape_strip)}] \
                        [expr {$east_edge - $floorplan(escape_strip)}] $east_edge] {
    create_blockage -region [list $x0 $array_bottom $x1 $array_top] -soft
  }
}
puts [format "Array: soft blockages %.2f um wide along the pin edges of both channels" $floorplan(escape_strip)]

# Tables in the east part, flush with the south edge, pins facing west
set table_gap $floorplan(table_gap)
set table_x [expr {$notch_x + $table_gap}]
foreach master_name $floorplan(table_masters) {
  foreach inst $table_macros {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set x [expr {$margin + [snap_down [expr {$table_x - $margin}] $site_width]}]
    place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set table_x [expr {$x + [to_microns [[$inst getMaster] getWidth]] + $table_gap}]
  }
}
if {$table_x - $table_gap > $core_right - $floorplan(least_strip)} {
  error "tables do not fit below the notch"
}

# Insert taps
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $floorplan(tap_master) -endcap_master $floorplan(tap_master) \
  -halo_width_x $floorplan(row_halo) -halo_width_y $floorplan(row_halo)

# Constrain the pins to their edges
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
set west_ports [ports_matching $pins(west)]
set south_ports [ports_matching $pins(south)]
set north_ports [ports_matching $pins(north)]
set east_ports [ports_matching $pins(east)]
set placed_count [expr {[llength $west_ports] + [llength $south_ports] + [llength $north_ports] + [llength $east_ports]}]
if {$placed_count != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $placed_count}] ports have no edge"
}
set west_reach [expr {$notch_x + $margin}]
set east_reach [expr {$notch_y + $margin}]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $south_ports -region bottom:0-$west_reach
set_io_pin_constraint -pin_names $north_ports -region top:0-$west_reach
set_io_pin_constraint -pin_names $east_ports -region right:0-$east_reach
place_pins -hor_layers $pins(hor_layers) -ver_layers $pins(ver_layers) \
  -corner_avoidance $pins(corner_avoidance)
puts "Pins: west [llength $west_ports], south [llength $south_ports], north [llength $north_ports], east [llength $east_ports]"

# Swap the flops for scan flops
set swapped [swap_scan_flops]
puts "Scan: $swapped flops swapped for scan flops"

# Save the checkpoint
write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
