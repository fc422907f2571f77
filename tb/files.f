-f rtl/sim.f
+incdir+tb
tb/sou_ref_model.sv
tb/sou_tb_producers.sv
tb/sou_tb_axi_slave.sv
tb/sou_tb_ahb_master.sv
tb/tb_kalymnos_sou.sv
