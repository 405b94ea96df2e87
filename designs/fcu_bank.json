{
  "top": "fcu_bank",
  "files": [
    "rtl/common/fcu_clock_gate.sv",
    "rtl/common/fcu_macro_clock_gate.sv",
    "rtl/common/fcu_ram_256x32.sv",
    "rtl/common/fcu_ram_256x128.sv",
    "rtl/common/fcu_regfile_128x64.sv",
    "rtl/bank/*.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.04167,
      "target_ns": 1.04167
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fcu_tb",
    "files": [
      "rtl/common/fcu_sync.sv",
      "rtl/common/fcu_reset_sync.sv",
      "rtl/common/fcu_regfile_64x64.sv",
      "rtl/control/*.sv",
      "rtl/top/*.sv",
      "macros/fakeregfile_64x64.v",
      "tb/fcu_tb_model.sv",
      "tb/fcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors.hex"
    ],
    "instance": "dut.u_bank0",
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
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "flow": {
    "config": "flow/fcu_bank/config.mk",
    "sdc": [
      "constraints/fcu_bank.func.sdc"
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
