# Layout views of a routed revision

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] config_route.tcl]
source [file join [file dirname [info script]] config_views.tcl]
set_thread_count $thread_count

set database [setting_from_env VIEWS_DATABASE $results_dir/6_final.odb]
set level [setting_from_env VIEWS_LEVEL $top_module]
set views_dir [setting_from_env VIEWS_DIR build/views/$level]
file mkdir $views_dir

# Read the routed database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database
puts "Views: $database as $level"

# Write the LEF abstract
# Shapes are grown to merge rather than blocking whole layers, so the notch
# stays free of obstructions for the block that the chip places there.
write_abstract_lef $views_dir/$level.lef
puts "Views: $views_dir/$level.lef"

# Extract the routed wires with the cut resistances of the kit
set tech [ord::get_db_tech]
foreach {layer ohms} $views(via_resistance) {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/${level}_SS.spef
puts "Views: $views_dir/${level}_SS.spef"
