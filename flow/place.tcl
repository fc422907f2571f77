# Global placement

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

# Read the power grid checkpoint
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/2_pdn.odb
read_sdc $sdc_file
source $rc_script
set_layer_rc -layer M8 -resistance $pdn(m8_resistance)
set_layer_rc -layer M9 -resistance $pdn(m9_resistance)
set_routing_layers -signal $routing(signal_bottom)-$routing(signal_top) \
  -clock $routing(clock_bottom)-$routing(signal_top)
set_dont_use $place(dont_use)

# Place the cells
global_placement -timing_driven -density $place(density) -random_seed $place(seed)

# Stitch the scan chains by location
set chains [stitch_scan_chains $reports_dir/scan_chains.rpt $results_dir/3_place.scan]
puts "Scan: [llength $chains] chains stitched"

# Buffer every port that switches
# buffer_ports leaves out the inputs held by case analysis, so those get their buffer beside the pin.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach port_name $place(case_inputs) {
  set pin_box [[$block findBTerm $port_name] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]), [$core_box xMax]) / double($dbu)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax]) / double($dbu)}]
  insert_buffer -buffer_cell $place(port_buffer) -net [get_nets -of_objects [get_ports $port_name]] \
    -location [list $x $y] -buffer_name port_buffer_$port_name -net_name port_net_$port_name
}

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Report utilization over the L-shaped core
# The core keeps the die's notch, so its area is its box less the notch that the die polygon cuts out.
set block [ord::get_db_block]
set dbu_area [expr {pow([$block getDbUnitsPerMicron], 2)}]
set polygon_area 0.0
set points [[$block getDieAreaPolygon] getPoints]
foreach this $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $this x0 y0
  lassign $next x1 y1
  set polygon_area [expr {$polygon_area + double($x0) * $y1 - double($x1) * $y0}]
}
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set notch_area [expr {[$die_box dx] * double([$die_box dy]) - abs($polygon_area) / 2.0}]
set core_area [expr {([$core_box dx] * double([$core_box dy]) - $notch_area) / $dbu_area}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set cell_area [expr {$cell_area / $dbu_area}]
puts [format "Utilization: %.1f%% of the L-shaped core (%.0f um2 in %.0f um2, %d instances)" \
  [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area [llength [$block getInsts]]]
report_design_area

# Save the checkpoint
write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v
write_sdc $results_dir/3_place.sdc

# Estimate routing overflow, without keeping the routes
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/place_congestion.rpt
