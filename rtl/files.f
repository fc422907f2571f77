rtl/sou_pkg.sv
rtl/sou_sync.sv
rtl/sou_reset_sync.sv
rtl/sou_clock_gate.sv
rtl/sou_sram_64x256.sv
rtl/sou_sram_128x64.sv
rtl/sou_sram_256x32.sv
rtl/sou_ingress_port.sv
rtl/sou_ingress_arbiter.sv
rtl/sou_window.sv
rtl/sou_commit_loop.sv
rtl/sou_retire_scheduler.sv
rtl/sou_commit.sv
rtl/sou_latency_check.sv
rtl/sou_read_path.sv
rtl/sou_axi_master.sv
rtl/sou_tables.sv
rtl/sou_preempt.sv
rtl/sou_regs.sv
rtl/sou_ahb_slave.sv
rtl/sou_cdc_handshake.sv
rtl/kalymnos_sou.sv
