{
  "top": "kalymnos_sou",
  "files": [
    "build/eco/source/rtl/sou_pkg.sv",
    "build/eco/source/rtl/sou_sync.sv",
    "build/eco/source/rtl/sou_reset_sync.sv",
    "build/eco/source/rtl/sou_clock_gate.sv",
    "build/eco/source/rtl/sou_sram_64x256.sv",
    "build/eco/source/rtl/sou_sram_128x64.sv",
    "build/eco/source/rtl/sou_sram_256x32.sv",
    "build/eco/source/rtl/sou_ingress_port.sv",
    "build/eco/source/rtl/sou_ingress_arbiter.sv",
    "build/eco/source/rtl/sou_window.sv",
    "build/eco/source/rtl/sou_commit_loop.sv",
    "build/eco/source/rtl/sou_retire_scheduler.sv",
    "build/eco/source/rtl/sou_commit.sv",
    "build/eco/source/rtl/sou_latency_check.sv",
    "build/eco/source/rtl/sou_read_path.sv",
    "build/eco/source/rtl/sou_axi_master.sv",
    "build/eco/source/rtl/sou_tables.sv",
    "build/eco/source/rtl/sou_preempt.sv",
    "build/eco/source/rtl/sou_regs.sv",
    "build/eco/source/rtl/sou_ahb_slave.sv",
    "build/eco/source/rtl/sou_cdc_handshake.sv",
    "build/eco/source/rtl/kalymnos_sou.sv"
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
      "build/eco/source/tb/sou_ref_model.sv",
      "build/eco/source/tb/sou_tb_producers.sv",
      "build/eco/source/tb/sou_tb_axi_slave.sv",
      "build/eco/source/tb/sou_tb_ahb_master.sv",
      "build/eco/source/tb/tb_kalymnos_sou.sv"
    ],
    "inc": [
      "build/eco/source/tb"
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
      "+test=overflow",
      "+test=preempt",
      "+test=overflow_preempt",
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
