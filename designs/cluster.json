{
  "top": "katla_cluster",
  "files": [
    "rtl/katla_clock_gate.sv",
    "rtl/katla_fp16_convert.sv",
    "rtl/katla_fp16_mul.sv",
    "rtl/katla_fp32_add.sv",
    "rtl/katla_pe.sv",
    "rtl/katla_halo.sv",
    "rtl/katla_tile_ctl.sv",
    "rtl/katla_tile_in.sv",
    "rtl/katla_tile_out.sv",
    "rtl/katla_tile.sv",
    "rtl/katla_sync.sv",
    "rtl/katla_reset_sync.sv",
    "rtl/katla_sram.sv",
    "rtl/katla_bank.sv",
    "rtl/katla_seq.sv",
    "rtl/katla_cfg.sv",
    "rtl/katla_mbist.sv",
    "rtl/katla_tap.sv",
    "rtl/katla_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cluster_tb",
    "files": [
      "tb/fakeram_256x64.sv",
      "tb/cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=busy",
      "+test=reset_packet",
      "+test=reset_run",
      "+test=bist_reset",
      "+test=reset_both +seed=7",
      "+test=halo",
      "+test=tap",
      "+test=mbist",
      "+test=mbist_fault +sram_stuck_inst=g_macro[1] +sram_stuck_bit=37 +sram_stuck_address=173",
      "+test=fixed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/katla_model.py",
  "macros": [
    "fakeram_256x64",
    "katla_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
