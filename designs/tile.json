{
  "top": "tile",
  "files": [
    "rtl/common/*.sv",
    "rtl/tile/*.sv"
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
      "tb/bench_pkg.sv",
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=limits",
      "+test=random_1 +seed=1 +gap=30 +ready=60",
      "+test=random_2 +seed=2 +gap=60 +ready=30",
      "+test=reset_core +seed=3 +gap=20 +ready=70",
      "+test=reset_ring +seed=4 +gap=20 +ready=80",
      "+test=overhead",
      "+test=workload",
      "+test=zero_first",
      "+test=stall +seed=7 +ready=10",
      "+test=reset_run +seed=8 +gap=20 +ready=70",
      "+test=sum_overflow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tile.py",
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
