# Layout picture

source [file join [file dirname [info script]] config.tcl]
set def_file [setting_from_env PICTURE_DEF $results_dir/3_place.def]
set image_file [file normalize [setting_from_env PICTURE_FILE $results_dir/place.png]]

# The picture is drawn by a window that this script opens itself, so a session started with -gui would wait forever
if {[gui::enabled]} {
  puts "Error: run this script without -gui, with QT_QPA_PLATFORM=offscreen"
  exit 1
}

# Read the kit and the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Draw cells, macros and pins without the grid
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M1 M2 M3 M4} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 900.0}] $::image_file
}
gui::show draw_picture false
puts "Picture: $image_file"
