{
  "top": "cpr_top",
  "files": [
    "build/metal/src/rtl/cpr_pkg.sv",
    "build/metal/src/rtl/cpr_clock_gate.sv",
    "build/metal/src/rtl/cpr_sync.sv",
    "build/metal/src/rtl/cpr_sram_1r1w.sv",
    "build/metal/src/rtl/cpr_sum_tree.sv",
    "build/metal/src/rtl/cpr_rotator.sv",
    "build/metal/src/rtl/cpr_lane.sv",
    "build/metal/src/rtl/cpr_tile_config.sv",
    "build/metal/src/rtl/cpr_tile_sums.sv",
    "build/metal/src/rtl/cpr_tile.sv",
    "build/metal/src/rtl/cpr_ring_node.sv",
    "build/metal/src/rtl/cpr_ring_regs.sv",
    "build/metal/src/rtl/cpr_commit_cdc.sv",
    "build/metal/src/rtl/cpr_status_cdc.sv",
    "build/metal/src/rtl/cpr_ring.sv",
    "build/metal/src/rtl/cpr_feeder.sv",
    "build/metal/src/rtl/cpr_frame.sv",
    "build/metal/src/rtl/cpr_config.sv",
    "build/metal/src/rtl/cpr_error_sum.sv",
    "build/metal/src/rtl/cpr_loop_filter.sv",
    "build/metal/src/rtl/cpr_nco.sv",
    "build/metal/src/rtl/cpr_search_select.sv",
    "build/metal/src/rtl/cpr_pilot_compare.sv",
    "build/metal/src/rtl/cpr_delay_buffer.sv",
    "build/metal/src/rtl/cpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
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
    "top": "cpr_top_tb",
    "files": [
      "build/metal/src/tb/cpr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases/top",
      "build/metal/src/tests/cases/eco/acquire_step",
      "build/metal/src/tests/cases/metal/commit_refused",
      "build/metal/src/tests/cases/metal/refused_resets"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=static_phase",
      "+test=bubbles_slip",
      "+test=pilots",
      "+test=config +metal=commit_refused",
      "+test=reset_core +metal=refused_resets",
      "+test=quadrant",
      "+test=search_zero",
      "+test=acquire +then=acquire_step",
      "+test=ring",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/cpr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "cpr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/cpr_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
