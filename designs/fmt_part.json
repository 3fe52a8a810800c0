{
  "top": "fmt_part",
  "files": [
    "rtl/common/fmt_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/part/bist_collar.sv",
    "rtl/part/edge_unit.sv",
    "rtl/part/merge_unit.sv",
    "rtl/part/output_stage.sv",
    "rtl/part/channel.sv",
    "rtl/part/fmt_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.272,
      "target_ns": 7.272
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fmt_part_tb",
    "files": [
      "model/fmt_model.sv",
      "tb/fmt_part_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=bist",
      "+test=reset",
      "+test=enables",
      "+test=verniers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fmt_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fmt_part.tcl",
    "sdc": [
      "constraints/fmt_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mvectors_per_s",
    "claimed": 137.5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
