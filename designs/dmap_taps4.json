{
  "top": "dmap",
  "files": [
    "rtl/dmap_pkg.sv",
    "rtl/dmap_sync.sv",
    "rtl/dmap_reset_sync.sv",
    "rtl/dmap_clock_gate.sv",
    "rtl/dmap_table_ram.sv",
    "rtl/dmap_line_ram.sv",
    "rtl/dmap_ingress.sv",
    "rtl/dmap_gamut.sv",
    "rtl/dmap_hdec.sv",
    "rtl/dmap_vdec.sv",
    "rtl/dmap_matrix.sv",
    "rtl/dmap_detail.sv",
    "rtl/dmap_egress.sv",
    "rtl/dmap_apb.sv",
    "rtl/dmap_regs.sv",
    "rtl/dmap_checksum.sv",
    "rtl/dmap.sv"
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
      "tests/cases/taps4/tb/dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/taps4"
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
      "+test=timeout_last_slot +then=frame_done,luma_clip",
      "+test=reset_core",
      "+test=reset_core_hblank",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_sweep +sweep_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dmap_model.py",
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
  },
  "defines": [
    "DMAP_TAPS=4"
  ]
}
