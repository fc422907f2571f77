# Power grid

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

# Read the floorplan
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/1_floorplan.odb

# Connect every supply pin
add_global_connection -net $pdn(power_net) -pin_pattern {^VDD$} -power
add_global_connection -net $pdn(ground_net) -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $pdn(power_net) -ground $pdn(ground_net)

# Lay rails and straps
# M7 carries only sparse straps under the M9 ones, to join the horizontal M6 and M8 straps. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap [dict create {*}$pdn([string tolower $layer])]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}

# Join the layers
# The M6 to M7 and M8 to M9 vias take wider cut pitches than pdngen's default, which the kit's deck rejects.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(m8_m9_cut_pitch)

# Reach the macros' M4 supply pins from the M5 straps above them
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $pdn(macro_halo)
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Give the top layers a resistance for drop analysis
set_layer_rc -layer M8 -resistance $pdn(m8_resistance)
set_layer_rc -layer M9 -resistance $pdn(m9_resistance)

# Check the grid
check_power_grid -net $pdn(power_net)
check_power_grid -net $pdn(ground_net)

# Save the checkpoint
write_db $results_dir/2_pdn.odb
write_def $results_dir/2_pdn.def
