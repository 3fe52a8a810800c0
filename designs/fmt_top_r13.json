{
  "top": "fmt_top",
  "files": [
    "build/r13/src/rtl/common/fmt_pkg.sv",
    "build/r13/src/rtl/common/clock_gate.sv",
    "build/r13/src/rtl/common/sram_256x64.sv",
    "build/r13/src/rtl/part/bist_collar.sv",
    "build/r13/src/rtl/part/edge_unit.sv",
    "build/r13/src/rtl/part/merge_unit.sv",
    "build/r13/src/rtl/part/output_stage.sv",
    "build/r13/src/rtl/part/channel.sv",
    "build/r13/src/rtl/part/fmt_part.sv",
    "build/r13/src/rtl/common/sync_cell.sv",
    "build/r13/src/rtl/common/reset_mux.sv",
    "build/r13/src/rtl/common/reset_sync.sv",
    "build/r13/src/rtl/common/reset_sync_async.sv",
    "build/r13/src/rtl/common/sram_256x48.sv",
    "build/r13/src/rtl/top/root_gate.sv",
    "build/r13/src/rtl/top/clock_reset.sv",
    "build/r13/src/rtl/top/jtag_tap.sv",
    "build/r13/src/rtl/top/axi_regs.sv",
    "build/r13/src/rtl/top/stream_fill.sv",
    "build/r13/src/rtl/top/loop_buffer.sv",
    "build/r13/src/rtl/top/sequencer.sv",
    "build/r13/src/rtl/top/phase_acc.sv",
    "build/r13/src/rtl/top/vector_dist.sv",
    "build/r13/src/rtl/top/tsm_bridge.sv",
    "build/r13/src/rtl/top/mbist_ctrl.sv",
    "build/r13/src/rtl/top/fmt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fmt_tb",
    "files": [
      "build/r13/src/model/fmt_model.sv",
      "build/r13/src/tb/fmt_bench_pkg.sv",
      "build/r13/src/tb/fmt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=two_partitions",
      "+test=control",
      "+test=edges",
      "+test=random",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_tap",
      "+test=bist",
      "+test=test_mode",
      "+test=test_mode_reset +axi_test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r13/src/model/fmt_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "fmt_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/r13/fmt_top.tcl",
    "sdc": [
      "constraints/r13/fmt_top_func.sdc"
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
