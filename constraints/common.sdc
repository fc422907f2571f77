# Shared margins and port loading

# Uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the SRAM derate to 10% because the kit gives these macros a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Propagate the clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Set the input and output delays of one group of ports against a clock
proc set_port_budget {clock_words names delay} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $names] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$clock_words -max $delay $inputs
    set_input_delay {*}$clock_words -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock_words -max $delay $outputs
    set_output_delay {*}$clock_words -min 0 $outputs
  }
}
