{
  "top": "katla_tile",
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
    "rtl/katla_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tile_tb",
    "files": [
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=random",
      "+test=random +seed=2",
      "+test=fixed",
      "+test=special",
      "+test=adder",
      "+test=reset_mid",
      "+test=reset_mid +seed=4",
      "+test=reset_long",
      "+test=halo_restart",
      "+test=halo_cut",
      "+test=abort",
      "+test=abort +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/katla_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tile/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
