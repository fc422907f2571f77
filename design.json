{
  "top": "kalymnos_sou",
  "files": [
    "rtl/sou_pkg.sv",
    "rtl/sou_sync.sv",
    "rtl/sou_reset_sync.sv",
    "rtl/sou_clock_gate.sv",
    "rtl/sou_sram_64x256.sv",
    "rtl/sou_sram_128x64.sv",
    "rtl/sou_sram_256x32.sv",
    "rtl/sou_ingress_port.sv",
    "rtl/sou_ingress_arbiter.sv",
    "rtl/sou_window.sv",
    "rtl/sou_commit_loop.sv",
    "rtl/sou_retire_scheduler.sv",
    "rtl/sou_commit.sv",
    "rtl/sou_latency_check.sv",
    "rtl/sou_read_path.sv",
    "rtl/sou_axi_master.sv",
    "rtl/sou_tables.sv",
    "rtl/sou_preempt.sv",
    "rtl/sou_regs.sv",
    "rtl/sou_ahb_slave.sv",
    "rtl/sou_cdc_handshake.sv",
    "rtl/kalymnos_sou.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_kalymnos_sou",
    "files": [
      "tb/sou_ref_model.sv",
      "tb/sou_tb_producers.sv",
      "tb/sou_tb_axi_slave.sv",
      "tb/sou_tb_ahb_master.sv",
      "tb/tb_kalymnos_sou.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=smoke",
      "+test=sustained",
      "+test=random",
      "+test=wrap",
      "+test=contexts",
      "+test=stall",
      "+test=preempt",
      "+test=preempt_stall",
      "+test=axi_errors",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
