{
  "top": "cpr_tile",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_rotator.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_tile_config.sv",
    "rtl/cpr_tile_sums.sv",
    "rtl/cpr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpr_tile_tb",
    "files": [
      "tb/cpr_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=tile_random",
      "+test=reset",
      "+test=settings",
      "+test=tile_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/cpr_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
