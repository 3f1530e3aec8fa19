{
  "top": "mallet_pie",
  "files": [
    "rtl/mallet_pie_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/accum_sram.sv",
    "rtl/sync_tracker.sv",
    "rtl/photon_window.sv",
    "rtl/line_control.sv",
    "rtl/bank_request.sv",
    "rtl/accum_bank.sv",
    "rtl/drain.sv",
    "rtl/xtalk_lane.sv",
    "rtl/xtalk_control.sv",
    "rtl/stream_out.sv",
    "rtl/ahb_regs.sv",
    "rtl/config_shadow.sv",
    "rtl/status.sv",
    "rtl/mallet_pie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mallet_pie_tb",
    "files": [
      "tb/sram_events_pkg.sv",
      "tb/sram_model.sv",
      "tb/mallet_pie_model_pkg.sv",
      "tb/mallet_pie_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=reset_min +seed=7",
      "+test=phase",
      "+test=counts",
      "+test=lines",
      "+test=stall",
      "+test=commit",
      "+test=status",
      "+test=pattern_switch",
      "+test=commit_switch"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mallet_pie_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/mallet_pie_grade_80.sdc",
      "constraints/mallet_pie_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
