{
  "top": "engine",
  "files": [
    "rtl/common/*.sv",
    "rtl/tile/*.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ref",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "engine_tb",
    "files": [
      "sim/models/pll_model_ctrl.sv",
      "tb/bench_pkg.sv",
      "tb/engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=stall +seed=5",
      "+test=random_1 +seed=1 +gap=30 +ready=60",
      "+test=random_2 +seed=2 +gap=60 +ready=30",
      "+test=reset_core +seed=3 +gap=20 +ready=70",
      "+test=reset_ring +seed=4 +gap=20 +ready=80",
      "+test=lock +seed=6 +gap=10 +ready=80",
      "+test=apply",
      "+test=bypass_start +never_lock=1",
      "+test=workload",
      "+test=reset_run +seed=9 +gap=20 +ready=70",
      "+test=sum_overflow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "pll",
    "tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/setup.tcl",
    "sdc": [
      "constraints/engine_func.sdc",
      "constraints/engine_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Moffett Antoum: A Deep-Sparse AI Inference System-on-Chip for Vision and Large-language Models, Hot Chips 35, 2023, section NNCore Subsystem: SPU"
    ]
  }
}
