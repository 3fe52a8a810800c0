# fmt_top layout settings, by stage

# whole flow
set design(top) fmt_top
set design(srams) {RM_IHPSG13_1P_256x48_c2_bm_bist}
set design(blocks) {fmt_part}
set design(signal_layers) Metal2-TopMetal1

# floorplan
# The core is as wide as the row of four partitions with 30 um channels, and as tall as
# 50% needs. No inset at the south, so the partitions' south edges are on the die's edge.
set floorplan(utilization) 50
set floorplan(row_of_blocks) {fmt_part 4 30 0}
set floorplan(core_inset) {0 10.08 10.08 10.08}

# macros
# Each entry: role, instance pattern, core edges or the macro it follows, orientation, gap.
# The loop buffer stays on the north edge, so that the band along the partition row,
# where the spine and the distribution pipes run, is not blocked on Metal1 to Metal4.
set macros(place) {
  {part0 u_part0 {south west} R0}
  {part1 u_part1 {south part0} R0 30}
  {part2 u_part2 {south part1} R0 30}
  {part3 u_part3 {south part2} R0 30}
  {loop0 {u_loop_buffer[./]u_sram_low[./]u_macro} {north west} R0}
  {loop1 {u_loop_buffer[./]u_sram_high[./]u_macro} {north loop0} R0 15.36}
}
# Halo on the pin side and on the other sides. The partitions' side halos fill the
# channels, which are left to routing.
set macros(halo) {
  RM_IHPSG13_1P_256x48_c2_bm_bist {15.12 7.68}
  fmt_part {11.34 15.0}
}

# pins
set pins(place) {
  {left {clk_core rst_core_n axi_rst_n tck trst_n vec_* axi_phase s_axi_* jtag_* scan_*} part0 north}
}
# Each serializer port sits on the die edge right at its partition's pin.
set pins(at_block_pins) {ser_*}
set pins(hor_layers) {Metal3 Metal5}
set pins(ver_layers) Metal4
set pins(corner_avoidance) 10

# scan
set scan(enable_pin) {*u_gate.u_cell/SCE}
set scan(clock_gate) sg13g2_slgcp_1
# TAP registers and the first stages of synchronizers stay plain flops (? stands for a bracket).
set scan(exclude) {*u_jtag_tap.* *.first_stage* *.stages?0?*}

# grid
# Stripes are {layer width pitch offset}. TopMetal1 pairs run down every channel of the
# partition row and join the TopMetal2 stripes over the row to those of the band above
# it; they stay under 5 um wide, because wider TopMetal1 needs 5 um of spacing and a pair
# would no longer fit a channel. TopMetal2 carries no signals, so its stripes are wide;
# they cross the partitions' TopMetal1 pins. Six taps a rail feed the grid, three on
# each long edge.
set grid(rail_width) 0.44
set grid(core_stripes) {
  {TopMetal1 4.5 50.0 channels}
  {TopMetal2 20.0 50.0 10.0}
}
set grid(core_connects) {
  {Metal1 TopMetal1}
  {TopMetal1 TopMetal2}
}
set grid(sram_stripes) {
  {Metal5 2.5 14.0 4.0}
}
set grid(sram_connects) {
  {Metal4 Metal5}
  {Metal5 TopMetal1}
}
set grid(block_connects) {
  {TopMetal1 TopMetal2}
}
set grid(pins) TopMetal2
set grid(taps) {TopMetal2 {0.1667 0.5 0.8333}}

# global placement
set gplace(density) 0.60
# Each partition's distribution stage and root gates stand beside its input pins. Each
# entry: region name, cell pattern (? stands for a bracket), partition, depth and margin.
set gplace(regions) {
  {distribution0 {u_vector_dist.g_partition?0?.*} part0 60 20}
  {distribution1 {u_vector_dist.g_partition?1?.*} part1 60 20}
  {distribution2 {u_vector_dist.g_partition?2?.*} part2 60 20}
  {distribution3 {u_vector_dist.g_partition?3?.*} part3 60 20}
}

# detailed placement
set dplace(max_displacement) {100 20}
