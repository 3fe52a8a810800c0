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
    "top": "fmt_tb",
    "files": [
      "rtl/common/clock_mux.sv",
      "rtl/common/sync_cell.sv",
      "rtl/common/reset_mux.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/reset_sync_async.sv",
      "rtl/common/sram_256x48.sv",
      "rtl/top/root_gate.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/jtag_tap.sv",
      "rtl/top/axi_regs.sv",
      "rtl/top/stream_fill.sv",
      "rtl/top/loop_buffer.sv",
      "rtl/top/sequencer.sv",
      "rtl/top/phase_acc.sv",
      "rtl/top/vector_dist.sv",
      "rtl/top/tsm_bridge.sv",
      "rtl/top/mbist_ctrl.sv",
      "rtl/top/fmt_top.sv",
      "model/fmt_model.sv",
      "tb/fmt_bench_pkg.sv",
      "tb/fmt_tb.sv"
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
      "+test=bist"
    ],
    "instance": "dut.u_part0"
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
