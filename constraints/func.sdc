# Functional mode

# Core and fabric clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# Hold the scan controls at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set fabric_side [at_mean_arrival hclk]

# Producer ports and window base
set_port_budget $core_side {prod*} 550

# AXI4 memory port
set_port_budget $core_side {axi_*} 450

# Preemption sideband
set_port_budget $core_side {pre_*} 400

# AHB-Lite registers
set_port_budget $fabric_side {ahb_*} 1100

# The system releases hresetn on an hclk edge, so it is timed as an AHB input
set_port_budget $fabric_side {hresetn} 1100

# Scan ports keep the shift mode's 40% share of their chain's period, since the
# stitched chains leave paths through them in this mode too (chain 15 is on hclk)
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core_side $core_chains 444
set_port_budget $fabric_side {scan_in[15] scan_out[15]} 1000

# core_rst_n is asserted asynchronously and only enters the reset synchronizer.
# Bound it to one core period instead of a clocked budget, and drop its hold
# check because the synchronizer resolves the release against core_clk.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The register handshake crosses between the asynchronous core and fabric
# clocks through two-flop synchronizers. Bound each crossing to one period of
# the receiving clock, so that the held address, data and answer settle before
# the toggle can leave the second stage. Hold between the clocks has no meaning.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

