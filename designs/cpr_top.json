{
  "top": "cpr_top",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sync.sv",
    "rtl/cpr_sram_1r1w.sv",
    "rtl/cpr_sum_tree.sv",
    "rtl/cpr_rotator.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_tile_config.sv",
    "rtl/cpr_tile_sums.sv",
    "rtl/cpr_tile.sv",
    "rtl/cpr_ring_node.sv",
    "rtl/cpr_ring_regs.sv",
    "rtl/cpr_commit_cdc.sv",
    "rtl/cpr_status_cdc.sv",
    "rtl/cpr_ring.sv",
    "rtl/cpr_feeder.sv",
    "rtl/cpr_frame.sv",
    "rtl/cpr_config.sv",
    "rtl/cpr_error_sum.sv",
    "rtl/cpr_loop_filter.sv",
    "rtl/cpr_nco.sv",
    "rtl/cpr_search_select.sv",
    "rtl/cpr_pilot_compare.sv",
    "rtl/cpr_delay_buffer.sv",
    "rtl/cpr_top.sv"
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
      "tb/cpr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top",
      "tests/cases/eco/acquire_step",
      "tests/cases/eco/handover_tie",
      "tests/cases/metal/commit_refused",
      "tests/cases/metal/refused_resets",
      "tests/cases/metal/reset_in_stream"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=static_phase",
      "+test=bubbles_slip +metal=reset_in_stream",
      "+test=pilots",
      "+test=config +metal=commit_refused",
      "+test=reset_core +metal=refused_resets",
      "+test=quadrant",
      "+test=search_zero +then=handover_tie",
      "+test=acquire +then=acquire_step",
      "+test=ring",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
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
