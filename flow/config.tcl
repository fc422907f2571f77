# Layout settings by stage

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design and files
set top_module kalymnos_sou
set netlist_file [setting_from_env FLOW_NETLIST build/synth/kalymnos_sou.v]
set sdc_file [setting_from_env FLOW_SDC constraints/func.sdc]
set results_dir [setting_from_env FLOW_RESULTS build/flow]
set reports_dir $results_dir/reports

# Thread count is pinned, because placement and repair differ between thread counts
set thread_count [setting_from_env FLOW_THREADS 8]

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Slow corner Liberty, every flavour that synthesis may use
set corner_tag SS
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Floorplan: outline
set floorplan(site) asap7sc7p5t
set floorplan(utilization) 0.46
set floorplan(aspect) 1.6
set floorplan(notch_width_share) [expr {1.0 / 3.0}]
set floorplan(notch_height_share) 0.4
set floorplan(reference_core) {390 244}
set floorplan(expected_growth) 0.04
# Fixed at RTL freeze (f1fee22) from the measured area: cells 15,709 um2, scan
# growth 2,098 um2, macros 25,610 um2 and taps at 46% over the L-shaped core
set floorplan(frozen_core) {423.36 263.52}
set floorplan(core_margin) 2.16
set floorplan(lattice) 2.16

# Floorplan: macros
set floorplan(window_master) fakeram7_64x256
set floorplan(window_pattern) {u_window(\d+)\W+u_bank(\d+)\W}
set floorplan(table_masters) {fakeram7_128x64 fakeram7_256x32}
# Each bank has 523 pins on its 46.8 um edge, so a channel takes over 1,000
# pin escapes a row besides the lanes along the array. At 18 um channel A
# needed up to 142% of the tracks that detailed routing can fill, while the
# west strip stood nearly empty. The channels are widened by that ratio,
# rounded up to the lattice, and by the room of the cells that a soft
# blockage keeps off a strip along each pin edge for the escapes.
set floorplan(escape_strip) 4.32
set floorplan(channel) [expr {ceil(18.0 * 1.42 / 2.16) * 2.16 + $floorplan(escape_strip)}]
set floorplan(table_gap) 18.0
set floorplan(spine) 65.0
set floorplan(spine_least) 50.0
set floorplan(least_strip) 14.0
set floorplan(north_share) 0.55
set floorplan(row_halo) 1.08

# Floorplan: taps
set floorplan(tap_master) TAPCELL_ASAP7_75t_R
set floorplan(tap_distance) 25

# Floorplan: pins by edge, as regular expressions on port names
set pins(west) {^prod[0-3]_ ^prodw_}
set pins(south) {^prod[4-7]_ ^prods_}
set pins(north) {^axi_}
set pins(east) {^ahb_ ^pre_ ^core_clk$ ^hclk$ ^core_rst_n$ ^hresetn$ ^test_mode$ ^scan_en$ ^scan_in ^scan_out}
set pins(hor_layers) {M4 M6}
set pins(ver_layers) {M5 M7}
set pins(corner_avoidance) 4.32

# Scan: swap after the floorplan, stitch after global placement
array set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan(excluded) {*u_reset_sync*}
set scan(sync_first_stage) {*first_stage*}
set scan(enable_port) scan_en
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(core_clock) core_clk
set scan(core_chains) 15
set scan(fabric_clock) hclk
set scan(balance_limit) 0.02

# Routing layers
set routing(signal_bottom) M2
set routing(signal_top) M7
set routing(clock_bottom) M4
set routing(power_only) {M8 M9}

# Power grid
set pdn(power_net) VDD
set pdn(ground_net) VSS
set pdn(rail_width) 0.018
set pdn(m5) {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set pdn(m6) {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set pdn(m7) {width 0.544 spacing 1.6 pitch 21.6 offset 2.0}
set pdn(m8) {width 1.6 spacing 1.6 pitch 21.6 offset 2.0}
set pdn(m9) {width 1.6 spacing 1.6 pitch 21.6 offset 2.0}
set pdn(m6_m7_cut_pitch) 0.078
set pdn(m8_m9_cut_pitch) 0.114
set pdn(macro_halo) 1.08
set pdn(m8_resistance) 8.4e-3
set pdn(m9_resistance) 8.9e-3

# Placement
# Repairs keep to LVT and SLVT, as synthesis does, and add no flop without a scan twin
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R}
set place(density) 0.62
set place(seed) 1
# Inputs under case analysis in the functional mode, which buffer_ports leaves out
set place(case_inputs) {scan_en test_mode}
set place(port_buffer) BUFx4_ASAP7_75t_L
