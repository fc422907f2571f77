# Global and detailed routing

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] config_route.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

# Read the clock tree stage
read_stage $results_dir/4_cts.odb
set_extraction_rules_file $extraction_rules

# Keep capacity in hand on each layer for detailed routing
foreach {layer share} $groute(adjustments) {
  set_global_routing_layer_adjustment $layer $share
}

# Route globally
# Overflow beyond the real tracks stops the stage here, unless FLOW_ALLOW_CONGESTION
# is set to judge a setting. Overflow within the capacity kept in hand goes on.
set global_args [list -congestion_iterations $groute(congestion_iterations) \
  -congestion_report_file $reports_dir/route_congestion.rpt -verbose]
if {[setting_from_env FLOW_ALLOW_CONGESTION 0]} {
  lappend global_args -allow_congestion
}
global_route {*}$global_args

# Repair timing on the global routes
estimate_parasitics -global_routing
puts "Global route, before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Stop here to judge layer settings
if {[setting_from_env FLOW_STOP_AFTER_GLOBAL_ROUTE 0]} {
  puts "Stopped after global routing"
  exit 0
}

global_route -start_incremental

# Trim the late clock branches on the global routes
# The tree was balanced on estimated wires, and the routes of its long trunks
# come out slower than that estimate in places; the global routes show the
# late branches much as the detailed routes do.
source [file join [file dirname [info script]] clock_trim.tcl]
clock_trim_routed core_clk $cts(buffers) $cts(route_trim_target) $cts(route_trim_gain) $cts(route_trim_rounds)
estimate_parasitics -global_routing

repair_design_scan_free
repair_timing -setup -setup_margin $repair(setup_margin) -max_utilization $repair(max_utilization)
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage_timing $reports_dir global_route
write_db $results_dir/5_1_grt.odb


# Check antennas
# The kit's LEF has no antenna rules, so this is expected to find nothing.
set antenna_count [check_antennas -report_file $reports_dir/route_antenna.rpt]
puts "Antennas: $antenna_count nets over the rules"

# Route in detail
detailed_route -droute_end_iter $droute(end_iteration) \
  -droute_time_limit $droute(time_limit) \
  -output_drc $reports_dir/route_drc.rpt -verbose 1
set drc_count [count_drc_markers $reports_dir/route_drc.rpt]

# Save the checkpoint before extraction, which drops the router's patches
write_db $results_dir/5_route.odb
write_sdc $results_dir/5_route.sdc

# Repair timing and limits on extracted wires where they still miss on a clean route
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# The scan controls are free for the count and the repair, as in the repairs before
case_inputs_free
set limit_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "Limits: $limit_count pins over a slew or capacitance limit, the scan controls free"
if {$drc_count == 0 && ([sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || $limit_count > 0)} {
  repair_routed_timing -extract_args [list -ext_model_file $extraction_rules] \
    -setup_margin 0 -hold_margin 0 \
    -route_args [list -output_drc $reports_dir/route_drc.rpt]
  case_inputs_held
  set drc_count [count_drc_markers $reports_dir/route_drc.rpt]
  write_db $results_dir/5_route.odb
  write_sdc $results_dir/5_route.sdc
  extract_parasitics -for_timing -ext_model_file $extraction_rules
} else {
  case_inputs_held
}

# Report routing and timing
set clock_report_file $reports_dir/route_clock.rpt
source [file join [file dirname [info script]] report_clock.tcl]
report_stage_timing $reports_dir route
report_design_area
