{
  "top": "mallet_pie",
  "files": [
    "build/func_eco/src/rtl/mallet_pie_pkg.sv",
    "build/func_eco/src/rtl/clock_gate.sv",
    "build/func_eco/src/rtl/sync_2ff.sv",
    "build/func_eco/src/rtl/reset_sync.sv",
    "build/func_eco/src/rtl/accum_sram.sv",
    "build/func_eco/src/rtl/sync_tracker.sv",
    "build/func_eco/src/rtl/photon_window.sv",
    "build/func_eco/src/rtl/line_control.sv",
    "build/func_eco/src/rtl/bank_request.sv",
    "build/func_eco/src/rtl/accum_bank.sv",
    "build/func_eco/src/rtl/drain.sv",
    "build/func_eco/src/rtl/xtalk_lane.sv",
    "build/func_eco/src/rtl/xtalk_control.sv",
    "build/func_eco/src/rtl/stream_out.sv",
    "build/func_eco/src/rtl/ahb_regs.sv",
    "build/func_eco/src/rtl/config_shadow.sv",
    "build/func_eco/src/rtl/status.sv",
    "build/func_eco/src/rtl/mallet_pie.sv"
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
      "build/func_eco/src/tb/sram_events_pkg.sv",
      "build/func_eco/src/tb/sram_model.sv",
      "build/func_eco/src/tb/mallet_pie_model_pkg.sv",
      "build/func_eco/src/tb/mallet_pie_tb.sv"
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
  "model": "build/func_eco/src/tb/mallet_pie_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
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
