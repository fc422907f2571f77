# Timing of a routed checkpoint in one mode

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] config_route.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

set checkpoint [setting_from_env TIMING_DATABASE $results_dir/6_final.odb]
set name [setting_from_env TIMING_NAME final]

# Read the checkpoint in the mode of FLOW_SDC and extract its wires
read_stage $checkpoint
extract_parasitics -for_timing -ext_model_file $extraction_rules
puts "Timing: $checkpoint with [file tail $sdc_file]"
report_stage_timing $reports_dir $name
