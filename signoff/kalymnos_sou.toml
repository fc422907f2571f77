# Kalymnos-SOU base stepping
include = "signoff/kalymnos_sou.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/kalymnos_sou.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# project behavioural models: the kit ships only stubs for two of these
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# fabric reset: released synchronously to hclk by the system, timed as an AHB-Lite input
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# clocks, the core reset and the test controls: drivers and loads only in the functional mode
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "hclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan ports keep 40% of their chain's period in the functional mode too, since the
# stitched chains leave paths through them there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
