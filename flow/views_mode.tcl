# Constraints and timing of a routed revision in one mode

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] config_route.tcl]
source [file join [file dirname [info script]] config_views.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $thread_count

set database [setting_from_env VIEWS_DATABASE $results_dir/6_final.odb]
set level [setting_from_env VIEWS_LEVEL $top_module]
set views_dir [setting_from_env VIEWS_DIR build/views/$level]
set mode [file rootname [file tail $sdc_file]]
set reports $views_dir/reports
file mkdir $reports

# Read the kit at both corners, the database and its extracted wires
read_flow_views
read_db $database
read_spef $views_dir/${level}_SS.spef
puts "Views: $database as $level, mode $mode"

# Read the mode's constraints behind the built tree
# The port budgets count from the register nearest the mean clock arrival,
# which the written file names, so it reads without the sign-off helper.
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc $views_dir/${level}_$mode.sdc
puts "Views: $views_dir/${level}_$mode.sdc"

# Report setup and hold at both corners
report_stage_timing $reports $mode
