# Scan shift mode

# Both clocks shift at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# Hold the scan controls at their shift values
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the core reset released while it shifts, since a reset in
# mid-shift would clear the chains; its removal timing belongs to the
# functional mode, where the reset synchronizer releases it
set_case_analysis 1 [get_ports core_rst_n]

source [file join [file dirname [info script]] common.sdc]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set fabric_side [at_mean_arrival hclk]

# Fabric side: AHB-Lite, its reset and the hclk chain
set_port_budget $fabric_side {ahb_* hresetn scan_in[15] scan_out[15]} 4000

# Core side: every other port and chains 0 to 14
set core_ports {prod* axi_* pre_* core_rst_n}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core_side $core_ports 4000

# The clocks stay asynchronous while shifting, and no data crosses between
# them. Bound each crossing to one shift period and drop hold between them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
