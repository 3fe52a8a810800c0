{
  "top": "fmt_part",
  "files": [
    "build/2g5/src/rtl/common/fmt_pkg.sv",
    "build/2g5/src/rtl/common/clock_gate.sv",
    "build/2g5/src/rtl/common/sram_256x64.sv",
    "build/2g5/src/rtl/part/bist_collar.sv",
    "build/2g5/src/rtl/part/edge_unit.sv",
    "build/2g5/src/rtl/part/merge_unit.sv",
    "build/2g5/src/rtl/part/output_stage.sv",
    "build/2g5/src/rtl/part/channel.sv",
    "build/2g5/src/rtl/part/fmt_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.4,
      "target_ns": 6.4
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
      "build/2g5/src/model/fmt_model.sv",
      "build/2g5/src/tb/fmt_part_tb.sv"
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
  "model": "build/2g5/src/model/fmt_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/2g5/fmt_part.tcl",
    "sdc": [
      "constraints/2g5/fmt_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mvectors_per_s",
    "claimed": 156.25
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
