# Fillers, final views and GDS

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] config_route.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

# Read the routed stage after the clock gate swaps
read_stage $results_dir/5_2_clock_eco.odb

# Fill every gap in the rows, decap cells first
filler_placement $finish(fillers)

# Join every supply pin, fillers and decap cells included
add_global_connection -net $pdn(power_net) -pin_pattern {^VDD$} -power
add_global_connection -net $pdn(ground_net) -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Check that the fillers left the routing clean
detailed_route -check_only -output_drc $reports_dir/final_drc.rpt
count_drc_markers $reports_dir/final_drc.rpt

# Write the final views before extraction, which drops the router's patches
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_sdc $results_dir/6_final.sdc

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
set clock_report_file $reports_dir/final_clock.rpt
source [file join [file dirname [info script]] report_clock.tcl]
report_stage_timing $reports_dir final
report_design_area
report_cell_usage -file $reports_dir/final_cells.json

# Merge the cells' layouts into the GDS
# The SRAMs have no layout in the kit, so they stay empty cells that the checks take as black boxes.
set python [setting_from_env PYTHON_EXE python3]
set gds_command [list $python [file join [file dirname [info script]] gds.py] \
  --def $results_dir/6_final.def --lyt $finish(lyt) --out $results_dir/6_final.gds \
  --black-box [join $macro_masters ,]]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  lappend gds_command --lef $lef
}
foreach gds $finish(cell_gds) {
  lappend gds_command --gds $gds
}
puts "GDS: [join $gds_command]"
puts [exec {*}$gds_command 2>@1]
