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
