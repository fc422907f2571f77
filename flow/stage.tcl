# Shared steps after placement

# Read the kit at both corners
# The SRAMs have a typical view only, which serves both corners under the derate of the constraints.
proc read_flow_views {} {
  define_corners SS FF
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner SS $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner FF $lib
  }
}

# Read a checkpoint with its tree and constraints
proc read_stage {checkpoint} {
  read_flow_views
  read_db $checkpoint
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  source $::rc_script
  set_layer_rc -layer M8 -resistance $::pdn(m8_resistance)
  set_layer_rc -layer M9 -resistance $::pdn(m9_resistance)
  set_wire_rc -clock -layer $::cts(wire_layer)
  set_routing_layers -signal $::routing(signal_bottom)-$::routing(signal_top) \
    -clock $::routing(clock_bottom)-$::routing(signal_top)
  set_dont_use $::place(dont_use)
}

# Report setup at SS and hold at both corners, worst path of each clock
proc report_stage_timing {reports stage} {
  report_checks -path_delay max -corner SS -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -corner FF -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_hold.rpt
  report_checks -path_delay min -corner SS -group_path_count 1 -digits 1 >> $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_limits_scan_free $reports/${stage}_electrical_scan_free.rpt
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach corner {SS FF} {
    foreach clock [lmap item [all_clocks] {get_name $item}] {
      with_output_to_variable text {report_checks -path_delay max -corner $corner -path_group $clock -format end}
      puts "Slack: [string trim [lindex [split [string trim $text] \n] end]] (setup, $clock, $corner)"
      with_output_to_variable text {report_checks -path_delay min -corner $corner -path_group $clock -format end}
      puts "Slack: [string trim [lindex [split [string trim $text] \n] end]] (hold, $clock, $corner)"
    }
  }
}

# Count the markers of a router report by type
proc count_drc_markers {report} {
  set counts [dict create]
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      dict incr counts [string trim $type]
    }
  }
  close $channel
  set total 0
  dict for {type count} $counts {
    puts "DRC: $count $type"
    incr total $count
  }
  puts "DRC: $total markers in $report"
  return $total
}

# Lift and set again the case analysis of the scan controls
# The functional constraints hold scan_en and test_mode by case analysis, and
# the timer then passes over their nets: repair_design -case_ports buffers them,
# but against slews that it does not time, and the reports leave them out.
# Sign-off checks their slew in every mode, so they are repaired and counted
# with the case analysis lifted.
proc case_inputs_free {} {
  foreach {name value} $::repair(case_inputs) {
    unset_case_analysis [get_ports $name]
  }
}

proc case_inputs_held {} {
  foreach {name value} $::repair(case_inputs) {
    set_case_analysis $value [get_ports $name]
  }
}

# Repair slew, capacitance and fanout on every net, the scan controls' too
proc repair_design_scan_free {} {
  case_inputs_free
  repair_design -case_ports
  case_inputs_held
}

# Report and count the pins over a limit with the scan controls free
proc report_limits_scan_free {report} {
  case_inputs_free
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  case_inputs_held
  puts "Limits: $count pins over a slew or capacitance limit with the scan controls free"
  return $count
}

# Lead of the reference register of a port budget over the mean early arrival
# of the clock at its registers, at FF (the early arrivals are those of FF)
proc reference_lead {side clock} {
  set index [lsearch -exact $side -reference_pin]
  if {$index < 0} {
    error "the port budget of $clock has no reference pin"
  }
  set reference [lindex $side [expr {$index + 1}]]
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    lappend values [get_property $pin arrival_min_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [expr {[get_property $reference arrival_min_rise] - $mean}]
}

# Repair hold at both corners, the port inputs further
# Sign-off takes the reference register of the port budgets at each corner's
# own mean arrival. For the repair the least delay of every budgeted input (0 in
# the constraints) is lowered by the lead of the flow's reference over the mean
# arrival at FF and an allowance. The constraints are then read again.
proc repair_hold {} {
  set sides [dict create core_clk $::core_side hclk $::fabric_side]
  set ports [dict create core_clk {} hclk {}]
  foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if {$name in $::repair(unbudgeted_inputs) || [dict exists $::repair(case_inputs) $name]} {
      continue
    }
    set clock core_clk
    foreach pattern $::repair(fabric_inputs) {
      if {[string match $pattern $name]} {
        set clock hclk
      }
    }
    dict lappend ports $clock $port
  }
  dict for {clock list} $ports {
    set lead [reference_lead [dict get $sides $clock] $clock]
    set extra [expr {max(0.0, $lead) + $::repair(port_hold_allowance)}]
    puts [format "Hold: %d inputs on %s repaired to %.1f ps, their reference %.1f ps after the mean arrival at FF" \
      [llength $list] $clock [expr {$::repair(hold_margin) + $extra}] $lead]
    set_input_delay -min -add_delay [expr {-$extra}] {*}[dict get $sides $clock] $list
  }
  unset_dont_use $::repair(hold_cells)
  repair_timing -hold -hold_margin $::repair(hold_margin) -max_utilization $::repair(max_utilization)
  set_dont_use $::repair(hold_cells)
  read_sdc $::sdc_file
}
