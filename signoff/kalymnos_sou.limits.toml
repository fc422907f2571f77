# Kalymnos-SOU: limits from the statement of work
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM is taken at 3 mW for static IR drop
[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram7_128x64 = 3.0, fakeram7_256x32 = 3.0 }

# core clock, 900 MHz at SS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# fabric clock for AHB-Lite, asynchronous to core
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.033]

# scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# producer ports
[[timing.port]]
name = "prod*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AXI4 memory port
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# preemption sideband
[[timing.port]]
name = "pre_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AHB-Lite registers, on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan shift: every port against the 100 MHz shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained workload: AXI write bytes per 1,000 core cycles
[[goal]]
figure = "bench_bytes_per_kcycle"
min = 64000

# outline fixed at RTL freeze by 46% utilization over the notched core:
# die 427.68 x 267.84 um (core 423.36 x 263.52 um, notch 140.40 x 105.84 um)
[[goal]]
figure = "die_area_um2"
min = 114500
max = 114600
