{
  "top": "tile",
  "files": [
    "build/sum_overflow/src/rtl/common/*.sv",
    "build/sum_overflow/src/rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "tile_tb",
    "files": [
      "build/sum_overflow/src/tb/bench_pkg.sv",
      "build/sum_overflow/src/tb/tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/sum_overflow/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed +cases=build/sum_overflow/src/tests/cases",
      "+test=limits +cases=build/sum_overflow/src/tests/cases",
      "+test=random_1 +seed=1 +gap=30 +ready=60 +cases=build/sum_overflow/src/tests/cases",
      "+test=random_2 +seed=2 +gap=60 +ready=30 +cases=build/sum_overflow/src/tests/cases",
      "+test=reset_core +seed=3 +gap=20 +ready=70 +cases=build/sum_overflow/src/tests/cases",
      "+test=reset_ring +seed=4 +gap=20 +ready=80 +cases=build/sum_overflow/src/tests/cases",
      "+test=overhead +cases=build/sum_overflow/src/tests/cases",
      "+test=workload +cases=build/sum_overflow/src/tests/cases",
      "+test=zero_first +cases=build/sum_overflow/src/tests/cases",
      "+test=stall +seed=7 +ready=10 +cases=build/sum_overflow/src/tests/cases",
      "+test=reset_run +seed=8 +gap=20 +ready=70 +cases=build/sum_overflow/src/tests/cases",
      "+test=sum_overflow +cases=build/sum_overflow/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/sum_overflow/src/model/tile.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/setup.tcl",
    "sdc": [
      "constraints/tile_func.sdc",
      "constraints/tile_shift.sdc"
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
