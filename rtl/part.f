rtl/common/fmt_pkg.sv
rtl/common/clock_gate.sv
rtl/common/sram_256x64.sv
rtl/part/bist_collar.sv
rtl/part/edge_unit.sv
rtl/part/merge_unit.sv
rtl/part/output_stage.sv
rtl/part/channel.sv
rtl/part/fmt_part.sv
