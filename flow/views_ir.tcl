# Static IR drop of a routed revision, fed at its M9 supply pins

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] config_route.tcl]
source [file join [file dirname [info script]] config_views.tcl]
set_thread_count $thread_count

set database [setting_from_env VIEWS_DATABASE $results_dir/6_final.odb]
set level [setting_from_env VIEWS_LEVEL $top_module]
set views_dir [setting_from_env VIEWS_DIR build/views/$level]
set corner $views(ir_corner)
set reports $views_dir/reports
file mkdir $reports $views_dir/work

# Read the kit at one corner, the database, its wires and the functional clocks
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set libs [expr {$corner eq "FF" ? $fast_libs : $slow_libs}]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $database
read_spef $views_dir/${level}_$corner.spef
set ::clock_tree_built 1
read_sdc $views_dir/${level}_func.sdc
puts "Views: $database as $level, IR drop at $corner"

# Give metals and cuts the resistances of the flow and the extraction
source $rc_script
set_layer_rc -layer M8 -resistance $pdn(m8_resistance)
set_layer_rc -layer M9 -resistance $pdn(m9_resistance)
set tech [ord::get_db_tech]
foreach {layer ohms} $views(via_resistance) {
  [$tech findLayer $layer] setResistance $ohms
}

# Take each SRAM at its fixed power
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $views(macro_power)
    incr macros
  }
}
puts "Views: $macros SRAMs at [expr {$views(macro_power) * 1e3}] mW each"
report_power > $reports/power.rpt

# Feed each supply at points along its M9 pin shapes
set dbu [$block getDbUnitsPerMicron]
foreach {net volts} $views(ir_voltage) {
  set sources $views_dir/work/$net.vsrc
  set output [open $sources w]
  set points 0
  set shapes 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        incr shapes
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set vertical [expr {$y1 - $y0 > $x1 - $x0}]
        set start [expr {$vertical ? $y0 : $x0}]
        set end [expr {$vertical ? $y1 : $x1}]
        for {set at [expr {$start + $width / 2}]} {$at <= $end - $width / 2} {set at [expr {$at + $views(source_step)}]} {
          if {$vertical} {
            puts $output [format "%.3f, %.3f, %.3f, %s" [expr {($x0 + $x1) / 2}] $at $width $volts]
          } else {
            puts $output [format "%.3f, %.3f, %.3f, %s" $at [expr {($y0 + $y1) / 2}] $width $volts]
          }
          incr points
        }
      }
    }
  }
  close $output
  puts "Views: $net fed at $points points on $shapes M9 pin shapes"
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $sources -error_file $reports/ir_${net}_errors.rpt
}
