{
  "top": "dmap",
  "files": [
    "build/frame_done/src/rtl/dmap_pkg.sv",
    "build/frame_done/src/rtl/dmap_sync.sv",
    "build/frame_done/src/rtl/dmap_reset_sync.sv",
    "build/frame_done/src/rtl/dmap_clock_gate.sv",
    "build/frame_done/src/rtl/dmap_table_ram.sv",
    "build/frame_done/src/rtl/dmap_line_ram.sv",
    "build/frame_done/src/rtl/dmap_ingress.sv",
    "build/frame_done/src/rtl/dmap_gamut.sv",
    "build/frame_done/src/rtl/dmap_hdec.sv",
    "build/frame_done/src/rtl/dmap_vdec.sv",
    "build/frame_done/src/rtl/dmap_matrix.sv",
    "build/frame_done/src/rtl/dmap_detail.sv",
    "build/frame_done/src/rtl/dmap_egress.sv",
    "build/frame_done/src/rtl/dmap_apb.sv",
    "build/frame_done/src/rtl/dmap_regs.sv",
    "build/frame_done/src/rtl/dmap_checksum.sv",
    "build/frame_done/src/rtl/dmap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmap_tb",
    "files": [
      "build/frame_done/src/tb/dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/frame_done/src/tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=p60",
      "+test=table",
      "+test=program",
      "+test=errors",
      "+test=stop",
      "+test=timeout_last_slot +then=frame_done",
      "+test=reset_core",
      "+test=reset_core_hblank",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_sweep +sweep_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/frame_done/src/model/dmap_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dmap_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}