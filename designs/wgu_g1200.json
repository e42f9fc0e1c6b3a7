{
  "top": "wgu",
  "files": [
    "rtl/wgu_pkg.sv",
    "rtl/wgu_clock_gate.sv",
    "rtl/wgu_full_adder.sv",
    "rtl/wgu_half_adder.sv",
    "rtl/wgu_csa_tree.sv",
    "rtl/wgu_tile_column.sv",
    "rtl/wgu_fp32_accum.sv",
    "rtl/wgu_result_shadow.sv",
    "rtl/wgu_tile.sv",
    "rtl/wgu_lfsr.sv",
    "rtl/wgu_feeder_largest.sv",
    "rtl/wgu_feeder_round.sv",
    "rtl/wgu_feeder_scale.sv",
    "rtl/wgu_feeder_pipe.sv",
    "rtl/wgu_repeater.sv",
    "rtl/wgu_sram.sv",
    "rtl/wgu_stream_in.sv",
    "rtl/wgu_buffer_ctrl.sv",
    "rtl/wgu_job_queue.sv",
    "rtl/wgu_issue_seq.sv",
    "rtl/wgu_result_collect.sv",
    "rtl/wgu_cfg_regs.sv",
    "rtl/wgu_cfg_cross.sv",
    "rtl/wgu_config.sv",
    "rtl/wgu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wgu_tb",
    "files": [
      "model/wgu_model_pkg.sv",
      "tb/wgu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=limits",
      "+test=jobs",
      "+test=rows",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=phase"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wgu_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "wgu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/wgu_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
