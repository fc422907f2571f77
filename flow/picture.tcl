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

# Draw macros and the placement density
# Standard cells are below a pixel at this scale, so their density stands in for them.
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 900.0}] $::image_file
}
gui::show draw_picture false
puts "Picture: $image_file"
