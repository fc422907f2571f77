# Kalymnos-SOU next stepping, the functional ECO on the routed base
include = "signoff/kalymnos_sou_eco.limits.toml"
# The design and bench name the patched copy of the sources that make
# eco-source writes under build/eco/source
design = "eco/design.json"
patience = 6

[files]
synth = "build/eco/synth/kalymnos_sou.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# The ECO is a script on the base's routed database, which stays as it is
# beyond the change: ports, pins and their order, the outline, the placement
# of every base cell and the clock tree. The change adds four flops on
# existing clock leaves (the overflow flags), which changes the clock tree's
# sinks, and removes no base register. Setup repair of the patch resizes base
# cells, and the legalizer moved the 31 that no longer fitted their site:
# each is named. The stage's reports/eco_changes.rpt lists them
# (runs/eco_stage.rst, run eco-16; the patch starts from an empty cache and
# the stage runs at a fixed thread count, so every checkout moves the same
# cells).
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_commit.g_stream*.u_loop.overflow_q*", "u_commit._16203_", "u_commit._17647_",
          "u_commit._21711_", "u_commit._21945_", "u_commit._22955_", "u_commit._23158_",
          "u_window0._07083_", "u_window1._07112_", "u_window3._06998_", "rebuffer15666",
          "rebuffer16157", "rebuffer17528", "rebuffer17613", "rebuffer18279", "rebuffer25072",
          "rebuffer25077", "rebuffer25496", "rebuffer25908", "rebuffer25922", "rebuffer25932",
          "rebuffer25941", "rebuffer25951", "rebuffer25986", "remap28335", "remap29951",
          "remap29953", "remap30047", "hold35079", "rebuffer48150", "rebuffer48195"]
reason = "a functional ECO on the base's routed database, which keeps the base's placement and clock tree; the except entries are the four new overflow flags on existing clock leaves and the 30 base cells that setup repair resized and the legalizer moved in run eco-22, listed from the stage's reports/eco_changes.rpt, all within the 300 instances that the statement of work allows"

# Instances added or moved by the ECO, by the statement of work
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300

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

# core reset: asserted at the pin, released through the two-flop reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.release_stages"]
reason = "the core reset is asserted asynchronously and released two core_clk edges after the pin rises"

# the fabric side learns of the core reset through its own synchronizer
[[crossing]]
scheme = "reset"
from = ["u_reset_sync.release_stages[1]"]
reason = "the synchronized core reset enters the hclk domain only through u_cdc.u_core_reset_to_fabric"

# the fabric end alone decides to reset the register handshake; the core end
# takes that decision through one synchronizer and returns it through another
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.clear_request", "u_cdc.u_clear_to_core.second_stage"]
reason = "the handshake's reset decision, held by the fabric end until the core end has taken it, and the core end's taking of it, each through a two-flop synchronizer"

# register handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_toggle", "u_cdc.answer_toggle"]
gated_by = ["u_cdc.u_clear_to_core.second_stage", "u_cdc.clear_request", "u_cdc.u_clear_to_fabric.second_stage"]
reason = "request and answer toggles of the register handshake, each through a two-flop synchronizer that is cleared only while its end acts on the fabric end's decision that both domains are in reset"

# register handshake payloads
[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_addr", "u_cdc.held_wdata", "u_cdc.answer_rdata", "u_cdc.answer_error"]
reason = "held stable from the toggle's launch until its answer returns, and taken only when the synchronized toggle changes"

# Outputs that the specification fixes (doc/interface.rst, AXI4 master): every
# write is one aligned 64-byte line in one beat, reads are INCR bursts of at
# most 16 beats with ID 4, and cache and protection attributes are fixed
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_wlast",
         "axi_arid", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot",
         "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "fixed AXI4 attributes: one-beat 64-byte writes (length 0, size 6, INCR, last), reads of at most 16 beats with ID 4, normal non-cacheable bufferable memory (cache 0011) and unprivileged secure data (prot 000)"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "every address is aligned to a 64-byte line, so its six low bits are 0"

# Inputs that the specification leaves unread (doc/interface.rst)
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite burst and protection are ignored, and only htrans[1] tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rid", "axi_rlast"]
reason = "write responses are counted, not matched by ID; reads use ID 4 alone, and the unit counts the beats of each burst that it asked for"

[[allow]]
what = "unread_input"
names = ["pre_req_base[0]", "pre_req_base[1]", "pre_req_base[2]", "pre_req_base[3]", "pre_req_base[4]", "pre_req_base[5]",
         "pre_req_base[6]", "pre_req_base[7]", "pre_req_base[8]", "pre_req_base[9]", "pre_req_base[10]", "pre_req_base[11]"]
reason = "the save area is 4 KB aligned, and bits 11:0 of its base are ignored"

