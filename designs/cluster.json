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
      "+test=busy,abort_slot",
      "+test=reset_packet,reset_run,reset_both +seed=7",
      "+test=bist_reset,mbist",
      "+test=halo,reread_north",
      "+test=tap,tap_update,bist_trst",
      "+test=fixed,program_pairs",
      "+test=mbist_fault +sram_stuck_inst=g_macro[1] +sram_stuck_bit=37 +sram_stuck_address=173",
      "+test=done_reset +first=0 +last=126 +sram_stuck_inst=g_macro[1] +sram_stuck_bit=37 +sram_stuck_address=173",
      "+test=done_reset +first=127 +last=252 +sram_stuck_inst=g_bank[0].g_macro[0] +sram_stuck_bit=63 +sram_stuck_value=1 +sram_stuck_address=77",
      "+test=done_reset +tck_ns=200 +first=0 +last=750 +stride=50 +sram_stuck_inst=g_bank[7].g_macro[1] +sram_stuck_bit=12 +sram_stuck_address=128"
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
