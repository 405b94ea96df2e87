{
  "top": "fcu",
  "files": [
    "rtl/common/fcu_clock_gate.sv",
    "rtl/common/fcu_macro_clock_gate.sv",
    "rtl/common/fcu_ram_256x32.sv",
    "rtl/common/fcu_ram_256x128.sv",
    "rtl/common/fcu_regfile_128x64.sv",
    "rtl/bank/*.sv",
    "rtl/common/fcu_sync.sv",
    "rtl/common/fcu_reset_sync.sv",
    "rtl/common/fcu_regfile_64x64.sv",
    "rtl/control/*.sv",
    "rtl/top/*.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "fcu_tb",
    "files": [
      "tb/fcu_tb_model.sv",
      "tb/fcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=same_word +seed=3",
      "+test=occlusion",
      "+test=empty",
      "+test=backpressure +seed=5",
      "+test=drain_skew",
      "+test=tile_end_stall",
      "+test=core_reset +seed=7",
      "+test=fabric_reset +seed=11",
      "+test=ahb,frag_stall_status +seed=13",
      "+test=random +seed=17",
      "+test=model_vectors"
    ]
  },
  "macros": [
    "fcu_bank",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/fcu/config.mk",
    "sdc": [
      "eco/constraints/fcu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kcycle",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/fcu_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
