{
  "top": "smx_tile",
  "files": [
    "rtl/smx_pkg.sv",
    "rtl/lib/smx_clock_gate.sv",
    "rtl/arith/smx_e4m3_round.sv",
    "rtl/arith/smx_exp2.sv",
    "rtl/arith/smx_exp2_fp32.sv",
    "rtl/arith/smx_exp2_table.sv",
    "rtl/arith/smx_exp_lane.sv",
    "rtl/arith/smx_fp32_add.sv",
    "rtl/arith/smx_fp32_align.sv",
    "rtl/arith/smx_fp32_canon.sv",
    "rtl/arith/smx_fp32_mul.sv",
    "rtl/arith/smx_fp32_sub.sv",
    "rtl/arith/smx_log2e_mul.sv",
    "rtl/arith/smx_row_max.sv",
    "rtl/arith/smx_row_sum.sv",
    "rtl/tile/smx_tile.sv",
    "rtl/tile/smx_tile_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "smx_tb",
    "files": [
      "rtl/lib/smx_reset_sync.sv",
      "rtl/lib/smx_score_ram.sv",
      "rtl/lib/smx_sync.sv",
      "rtl/top/smx_buffer_ctrl.sv",
      "rtl/top/smx_config_cdc.sv",
      "rtl/top/smx_feeder.sv",
      "rtl/top/smx_relayout.sv",
      "rtl/top/smx_ring_node.sv",
      "rtl/top/smx_row_stats.sv",
      "rtl/top/smx_top.sv",
      "tb/smx_tb_arith.sv",
      "tb/smx_tb_model.sv",
      "tb/smx_tb_stimulus.sv",
      "tb/smx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=decode",
      "+test=masked",
      "+test=sequence",
      "+test=gaps",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=commits",
      "+test=edge",
      "+test=zeros"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smx_model/stream.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/smx_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An area-efficient 256-point FFT design for WiMAX systems"
    ]
  }
}
