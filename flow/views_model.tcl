# Liberty timing model of a routed revision at one corner

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] config_route.tcl]
source [file join [file dirname [info script]] config_views.tcl]
set_thread_count $thread_count

set database [setting_from_env VIEWS_DATABASE $results_dir/6_final.odb]
set level [setting_from_env VIEWS_LEVEL $top_module]
set views_dir [setting_from_env VIEWS_DIR build/views/$level]
set corner [setting_from_env VIEWS_CORNER SS]

# Read the kit at this corner alone
# With both corners loaded, the fast model takes the slow clock-to-output.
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
puts "Views: $database as $level at $corner"

# Read the functional constraints without port drivers
# The model counts a port's driving cell into every arc, 25 ps at the clock
# port, so the drivers are dropped and the chip's own cells drive the pins.
set text [open $views_dir/${level}_func.sdc r]
set commands [string map [list "\\\n" " "] [read $text]]
close $text
set model_sdc $views_dir/work/${level}_func_model.sdc
file mkdir [file dirname $model_sdc]
set output [open $model_sdc w]
set dropped 0
foreach line [split $commands \n] {
  if {[string match "set_driving_cell *" [string trimleft $line]]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $output
puts "Views: $dropped driving cell commands left out of $model_sdc"
set ::clock_tree_built 1
read_sdc $model_sdc

# Write the model
write_timing_model -library_name ${level}_$corner -cell_name $top_module $views_dir/${level}_$corner.lib
puts "Views: $views_dir/${level}_$corner.lib"
