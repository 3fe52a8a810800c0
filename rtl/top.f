rtl/common/clock_mux.sv
rtl/common/sync_cell.sv
rtl/common/reset_mux.sv
rtl/common/reset_sync.sv
rtl/common/reset_sync_async.sv
rtl/common/sram_256x48.sv
rtl/top/root_gate.sv
rtl/top/clock_reset.sv
rtl/top/jtag_tap.sv
rtl/top/axi_regs.sv
rtl/top/stream_fill.sv
rtl/top/loop_buffer.sv
rtl/top/sequencer.sv
rtl/top/phase_acc.sv
rtl/top/vector_dist.sv
rtl/top/tsm_bridge.sv
rtl/top/mbist_ctrl.sv
rtl/top/fmt_top.sv
