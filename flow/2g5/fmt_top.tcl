# fmt_top layout settings of the 2.5 Gb/s grade, by stage

# whole flow
set design(top) fmt_top
set design(srams) {RM_IHPSG13_1P_256x48_c2_bm_bist}
set design(blocks) {fmt_part}
set design(signal_layers) Metal2-TopMetal1

# floorplan
# The core is as wide as the row of four partitions with 30 um channels, and as tall as
# 50% needs. Its south edge lies one row (3.78 um) inside the die, so that the bottom
# row's VSS rail (0.22 um below the row) and the grid's stacked vias on it (0.63 um below)
# stay inside the outline, where the serializers abut. Rows start on whole row heights
# from the die's origin, so the inset is a whole row. The north inset gives it up, so the
# outline and the rows are those of release 1.0, and everything south of the band moves
# up by that row.
set floorplan(utilization) 50
set floorplan(row_of_blocks) {fmt_part 4 30 0}
set floorplan(core_inset) {3.78 6.30 10.08 10.08}

# macros
# Each entry: role, instance pattern, core edges or the macro it follows, orientation, gap
# and lift off the edge. The loop buffer stays on the north edge, so that the band along
# the partition row, where the spine and the distribution pipes run, is not blocked on
# Metal1 to Metal4. The partitions stand four rows above the south edge, where the rows
# hold the port buffers of the serializer outputs.
set macros(place) {
  {part0 u_part0 {south west} R0 0 15.12}
  {part1 u_part1 {south part0} R0 30 15.12}
  {part2 u_part2 {south part1} R0 30 15.12}
  {part3 u_part3 {south part2} R0 30 15.12}
  {loop0 {u_loop_buffer[./]u_sram_low[./]u_macro} {north west} R0}
  {loop1 {u_loop_buffer[./]u_sram_high[./]u_macro} {north loop0} R0 15.36}
}
# Halo on the pin side, on the other sides and toward the core edge. The partitions'
# side halos fill the channels, which are left to routing, and they keep no halo toward
# the south edge. The last row under them is cut, so that no rail touches them.
set macros(halo) {
  RM_IHPSG13_1P_256x48_c2_bm_bist {15.12 7.68}
  fmt_part {11.34 15.0 0}
}
set macros(row_halo_y) 1.0

# pins
set pins(place) {
  {left {clk_core rst_core_n axi_rst_n tck trst_n vec_* axi_phase s_axi_* jtag_* scan_*} part0 north}
}
# Each serializer port sits on the die edge right below its partition's pin, and its
# buffer stands in the rows between them.
set pins(at_block_pins) {ser_*}
# Every signal pin stays where the 2.2 Gb/s grade's released layout has it, so that the
# grade drops into its place
set pins(released) flow/2g5/fmt_top_pins.tcl
set pins(hor_layers) {Metal3 Metal5}
set pins(ver_layers) Metal4
set pins(corner_avoidance) 10

# scan
set scan(enable_pin) {*u_gate.u_cell/SCE}
set scan(clock_gate) sg13g2_slgcp_1
# TAP registers and the first stages of synchronizers stay plain flops (? stands for a bracket).
# The TAP's reset synchronizer runs on tck, which shift does not pulse.
set scan(exclude) {*u_jtag_tap.* *.first_stage* *.stages?0?* *u_clock_reset.u_tap_reset.*}

# scan stitching
# Each chain is {scan_in scan_out branches}; a branch is a root gate, the AXI clock mux or
# the clk_core port. Partition p's chains run from scan_in[2+2p] and [3+2p] through its
# own scan ports.
set stitch(branch_roots) {*u_gate.u_cell *u_axi_clock_mux.u_cell}
set stitch(lockup) sg13g2_dllrq_1
# Every scan output, the partitions' too, is held low outside shift, as the RTL ties it.
set stitch(output_gate) sg13g2_and2_1
set stitch(band) 20
# The divider is clocked from an early tap of the tree, so it is a branch of its own.
set stitch(tapped) {u_clock_reset.divider* early_tap}
set stitch(chains) {
  {scan_in[0] scan_out[0] {early_tap clk_core u_clock_reset.u_axi_clock_mux.u_cell u_vector_dist.u_gate_bist.u_gate.u_cell}}
  {scan_in[1] scan_out[1] {u_vector_dist.u_gate_lbs.u_gate.u_cell u_vector_dist.g_partition?*?.u_gate_dist.u_gate.u_cell}}
}
set stitch(block_chains) {
  {scan_in[2] u_part0/scan_out[0] scan_out[2]}
  {scan_in[3] u_part0/scan_out[1] scan_out[3]}
  {scan_in[4] u_part1/scan_out[0] scan_out[4]}
  {scan_in[5] u_part1/scan_out[1] scan_out[5]}
  {scan_in[6] u_part2/scan_out[0] scan_out[6]}
  {scan_in[7] u_part2/scan_out[1] scan_out[7]}
  {scan_in[8] u_part3/scan_out[0] scan_out[8]}
  {scan_in[9] u_part3/scan_out[1] scan_out[9]}
}

# grid
# Stripes are {layer width pitch offset ?pairs?}; for TopMetal1 in the partition row's
# channels the offset is 'channels', and pairs gives the centre of each VDD/VSS pair
# against the channel's centre, and then the spacing inside a pair. The channels are the
# only way down from the band above to the TopMetal2 stripes over the partitions, since
# the partitions block TopMetal1, so each 29.76 um channel takes two pairs of 3.5 um
# stripes, 2 um apart in a pair, 3.76 um between the pairs and 4 um from each partition.
# Closer than that, the grid generator drops a stripe next to another command's stripe
# or the partition, and stripes over 4.5 um get no stacked vias down to Metal1.
# The TopMetal2 stripes cross the partitions' TopMetal1 pins. At 10 um they carry the
# partitions' feed from the taps to the channels; the partition's TopMetal2 fill keeps to
# 8.8 um bands between them (its fill(clear) entry follows their width, pitch and
# offset), which holds it above the kit's 25% minimum. Six taps a rail feed the grid,
# three on each long edge, on the wide stripes.
# The port-buffer rows under the partitions (15.12 um) get one narrow TopMetal2 pair
# of their own over the TopMetal1 stubs there. Without it their VDD came only through
# Metal1 from the channels, over 1 mm apart. The pair stays under 5 um wide, and its
# 13 um pitch only sets the 2 um gap between them. The wide pattern starts 10 um above
# it.
set grid(rail_width) 0.44
set grid(core_stripes) {
  {TopMetal1 3.5 50.0 channels {-6.38 6.38} 2.0}
  {TopMetal2 4.5 13.0 2.75 1}
  {TopMetal2 10.0 50.0 26.5}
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
# The filler cells hold too little Activ for the kit's 35% over the die, and the top is
# mostly filler. The band's north-east, which no logic needs, is kept free of cells, so
# that the GDS can fill it with Activ instead. Each entry: x1 y1 x2 y2 in um.
set grid(cell_free) {
  {2400.0 1150.0 4700.0 1450.0}
}

# GDS fill
# As in the partition, whose outlines the fill leaves alone below TopMetal2. The boxes
# are sparser here, where few wires share the layers, to stay under the kit's maximum.
# TopMetal2 needs no fill, since its stripes cover over a third of the die.
set fill(layers) {
  {Activ 1.1 0.42 1.1 {{3.4 3.4 4.0 4.0} {1.4 1.4 2.0 2.0}}}
  {Metal1 0.42 0.42 1.0 {{3.0 3.0 4.2 4.2} {3.0 1.5 3.42 1.92} {1.0 1.0 1.42 1.42}}}
  {Metal2 0.42 0.42 1.0 {{3.0 3.0 4.2 4.2} {1.0 3.0 1.42 3.42}}}
  {Metal3 0.42 0.42 1.0 {{3.0 3.0 4.2 4.2} {3.0 1.0 3.42 1.42}}}
  {Metal4 0.42 0.42 1.0 {{3.0 3.0 4.2 4.2} {1.0 3.0 1.42 3.42}}}
  {Metal5 0.42 0.42 1.0 {{3.0 3.0 4.2 4.2} {3.0 1.0 3.42 1.42}}}
  {TopMetal1 3.05 3.05 3.1 {{8.0 8.0 11.1 11.1} {5.0 5.0 8.1 8.1}}}
}
set fill(clear) {}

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

# spare cells
# One mix an island, from what the ECOs of releases 1.1 and 1.2 used (OR2, NOR2, AND2 and
# pin moves) and what a fix of control logic most often needs: NAND2 and NOR2 for any
# gate, inverters for a polarity, AOI21 and OAI21 for a term in a next state, a mux for a
# select and an XOR2 for a compare. All are single drive but one inverter and the buffer,
# which can drive a long net or a fanout of eight.
set spares(mix) {
  sg13g2_inv_1 2
  sg13g2_inv_4 1
  sg13g2_nand2_1 3
  sg13g2_nor2_1 3
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_4 1
}
# The kit's fanout limit of 8 holds for tie cells too, so an island's 31 inputs take four
set spares(tie) sg13g2_tielo
set spares(tie_fanout) 8
set spares(columns) 4
# Each entry: island name and the register pattern of the unit that it stands beside. The
# island is centred on the unit's register nearest to the unit's mean position.
set spares(islands) {
  {axi_regs u_axi_regs.*}
  {sequencer u_sequencer.*}
  {tsm_bridge u_tsm_bridge.*}
  {mbist_ctrl u_mbist_ctrl.*}
  {jtag_tap u_jtag_tap.*}
  {clock_reset u_clock_reset.*}
  {stream_fill u_stream_fill.*}
}
set spares(grid) {}

# detailed placement
set dplace(max_displacement) {100 20}
# Timing repair removed the buffers of two input ports once; their nets are kept.
set dplace(keep_port_nets) 1

# clock tree
set cts(cluster_size) 8
set cts(buffer_distance) 160
set cts(skew_bound) 0.2
set cts(options) {}
set cts(small_clock_nets) {}
# The AXI branch behind the divider (its clock to output, the clock mux and the AXI tree)
# took 2.2 ns after routing, so the divider is tapped near 1.0 ns, about that much before
# the core registers. The AXI phase register drives a port, so it is held to the mean
# arrival of the core registers; its tap is taken 0.4 ns early, because the tap's own
# buffer and wire take about that much.
#
# At 6.4 ns the loop buffer's read (5.3 ns from clock to output at the slow corner) into
# the vector registers missed by 0.07 ns with the SRAMs clocked with the registers, and
# their inputs had 0.9 ns or more to spare, so both SRAMs are tapped 0.5 ns early.
set cts(taps) {
  {u_clock_reset.divider$*/CLK 1.0}
  {u_clock_reset.axi_phase$*/CLK mean-0.4}
  {u_loop_buffer.u_sram_high.u_macro/A_CLK mean-0.5}
  {u_loop_buffer.u_sram_low.u_macro/A_CLK mean-0.5}
}
set cts(tap_buffer) sg13g2_buf_4
# Partition clock pins are delayed until the registers inside arrive with the top's own.
set cts(block_clock) clk_core
set cts(block_clock_pin) clk_core
set cts(block_trim_buffer) sg13g2_buf_8
set cts(block_trim_tolerance) 0.05
# The serializer outputs need the partitions no earlier than the top's mean arrival for
# hold. At 0.45 ns, the 2.2 Gb/s grade's offset, the partitions' registers came 0.5 ns
# after the top's and pulled the mean arrival of all registers, which the flat timing
# takes for the port budgets, so late that vec_valid into the sequencer missed by 0.118 ns
# flat while the level alone met with +0.319 ns. At 0.1 ns flat timing meets with
# +0.103 ns and the serializer outputs keep 0.25 ns of hold at the fast corner.
set cts(block_trim_offset) 0.1
set cts(block_trim_limit) 8
set cts(setup_margin) 0.05
# Hold into the SRAMs needs this margin at the fast corner.
set cts(hold_margin) 0.1

# global route
# Metal2 is kept emptier for pin access, which shortens detailed routing.
set groute(adjustments) {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
set groute(setup_margin) 0.0
set groute(hold_margin) 0.1
set groute(diode) sg13g2_antennanp
set groute(block_diode) sg13g2_antennanp
set groute(antenna_margin) 10
# The antenna repair left scan_in[0] with a ratio of 1,075 on TopMetal1: its buffer stands
# 500 um from the pin, and the port nets are kept from repair, so the net got no diode.
set groute(repair_port_nets) 1
set groute(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# detailed route
set route(end_iteration) 64
# The platform's extraction rules, as sign-off uses them
set route(rcx_rules) IHP_rcx_patterns.rules
set route(netlist_skip) {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ECO after routing
# Hold is repaired on nominal extraction with this margin, which covers sign-off's slow
# corner with 12% more capacitance.
set eco(hold_margin) 0.15
# Setup is repaired at sign-off's slow and fast capacitance (x1.12 and x0.88 of the
# nominal extraction) to this margin. The corner's capacitance took 0.45 ns from a 3.5 mm
# path of the TSM bridge behind sg13g2_buf_1 repair buffers, which nominal timing put at
# +0.70 ns and sign-off at +0.17 ns.
set eco(cap_scale,slow) 1.12
set eco(cap_scale,fast) 0.88
set eco(setup_margin) 0.3
