# Layout settings after placement

# Fast corner Liberty, for hold
set fast_corner_tag FF
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_${fast_corner_tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${fast_corner_tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${fast_corner_tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${fast_corner_tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${fast_corner_tag}_nldm_220123.lib
}
set extraction_rules $platform_dir/rcx_patterns.rules

# Clock tree
# SLVT buffers give the shortest insertion delay, so the 5% derate costs the least skew.
set cts(clocks) {core_clk hclk}
set cts(wire_layer) M5
set cts(max_skew) 30
# The tree is built to half the target, because the timer reads the trunks
# slower than the tree builder does: built to 30 ps, it was timed at 49.6 ps.
set cts(build_skew) 15
set cts(buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts(root_buffer) BUFx16f_ASAP7_75t_SL
set cts(sink_cluster_size) 24
set cts(sink_cluster_diameter) 40
set cts(gate_master) ICGx1_ASAP7_75t_L
set cts(gate_pattern) {*_gate.u_icg}
set cts(macro_clock_pin) clk
set cts(macro_lead_levels) 2
# Each SRAM's clock buffer stands beside the driver of its feed net, so that
# the feed net carries one buffer input and no long wire. Placed at the macro
# pin, the buffer hung up to 50 um of wire on a branch that the tree had
# already balanced, and made the registers below it up to 45 ps late.
set cts(macro_buffer) BUFx12f_ASAP7_75t_SL
# Trunk buffers whose branch is later than the mean by the margin (ps) are
# upsized, the latest first, at most the given number, each kept only if the
# spread of register arrivals falls (flow/clock_trim.tcl)
set cts(trim_margin) 4
set cts(trim_rounds) 32
# After routing, clock gates above the latest registers are swapped to SLVT,
# the latest first, while register skew at SS is over the value (ps), at most
# the given number (flow/clock_eco.tcl)
set cts(eco_gate_master) ICGx1_ASAP7_75t_SL
set cts(eco_skew) 28
set cts(eco_rounds) 8
set cts(report_corners) {SS FF}

# Timing repair after the tree
# Hold repair may also use the delay cells that placement bars. The SRAM
# inputs need 50 ps of hold, and the port and scan inputs a few tens of ps each.
set repair(setup_margin) 5
# Hold is repaired to 5 ps everywhere, and further at the port inputs only.
# Sign-off times each corner alone and takes the reference register of the port
# budgets at that corner's mean clock arrival, while the flow, which loads both
# corners, takes one register for both. At FF the flow's register was clocked
# 10.2 ps after the one sign-off took, so the AXI read data inputs met hold in
# the flow and missed it at sign-off. The port inputs are therefore repaired to
# the hold margin plus the lead of the flow's reference over the mean arrival at
# FF, plus an allowance for sign-off's own extraction (2.4 ps off on the one
# input that still missed with a flat 15 ps margin).
set repair(hold_margin) 5
set repair(port_hold_allowance) 5
# The nets of the scan controls are held by case analysis in the functional
# mode, which the functional constraints set to these values. Their slew and
# load are repaired and reported with the case analysis lifted.
set repair(case_inputs) {scan_en 0 test_mode 0}
# Inputs whose budget counts from the fabric clock; the other budgeted inputs
# count from the core clock (constraints/func.sdc)
set repair(fabric_inputs) {ahb_* hresetn {scan_in\[15\]}}
# Inputs without a clocked budget
set repair(unbudgeted_inputs) {core_clk hclk core_rst_n}
set repair(max_utilization) 70
set repair(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global routing
# M6 is the only horizontal layer over the bank array and carries straps, so it
# keeps the least in hand. With 0.15 on M6 it held 1,302 of 1,567 overflowing
# edges; with 0.05 there and 0.10 on the others 197 were left, none short of tracks.
set groute(adjustments) [setting_from_env FLOW_LAYER_ADJUSTMENTS {M2 0.20 M3 0.10 M4 0.10 M5 0.10 M6 0.05 M7 0.10}]
set groute(congestion_iterations) 100

# Detailed routing
set droute(end_iteration) 64
set droute(time_limit) [setting_from_env FLOW_ROUTE_TIME_LIMIT 5400]

# Fillers, widest first, in every flavour
# Each gap takes the flavour of its neighbours, and the taps are RVT.
set finish(fillers) {}
foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt {L R SL} {
    lappend finish(fillers) ${filler}_ASAP7_75t_$vt
  }
}

# GDS merge
set finish(lyt) $platform_dir/KLayout/asap7.lyt
set finish(cell_gds) {}
foreach vt {L R SL} {
  lappend finish(cell_gds) $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# Functional ECO on the routed base (flow/eco.tcl)
# New cells and nets take this prefix; the patch script gives the same one.
set eco(prefix) eco_
set eco(tie_low) TIELOx1_ASAP7_75t_L
set eco(tie_high) TIEHIx1_ASAP7_75t_L
set eco(place_rounds) 30
# Margins of the repair on extracted wires, as after routing in the route stage
set eco(setup_margin) 0
set eco(hold_margin) 0
# Cells added, moved or removed in all, by the statement of work; a larger
# value from ECO_MAX_CHANGED serves only to judge a patch that is over it
set eco(max_changed) [setting_from_env ECO_MAX_CHANGED 300]
