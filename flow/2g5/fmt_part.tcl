# fmt_part layout settings of the 2.5 Gb/s grade, by stage

# whole flow
set design(top) fmt_part
set design(srams) {RM_IHPSG13_1P_256x64_c2_bm_bist}
set design(blocks) {}
set design(signal_layers) Metal2-Metal5

# floorplan
set floorplan(utilization) 52
set floorplan(aspect) 1.6
set floorplan(core_inset) {7.56 7.56 7.68 7.68}

# macros
# Each entry: role, instance pattern, core edges it is pushed into, orientation.
# Channel 0 faces its pins south and channel 1 north, so both face the logic band.
set macros(place) {
  {channel0 {u_channel0[./]u_sram[./]u_macro} {north east} R0}
  {channel1 {u_channel1[./]u_sram[./]u_macro} {south west} MX}
}
# Halo on the pin side and on the other sides; the pin side is wide for the 350
# Metal2 pins along it.
set macros(halo) {
  RM_IHPSG13_1P_256x64_c2_bm_bist {15.12 7.68}
}

# pins
# Each entry: edge, ports, and the stretch of that edge from one end or macro to another.
# The outputs other than ser_ leave north as well, toward the top's logic that reads them.
set pins(place) {
  {top {clk_core rst_core_n cyc_* tsm_* bist_* scan_* status_*} west channel0}
  {bottom {ser_*} channel1 east}
}
# Every signal pin stays where the 2.2 Gb/s grade's released layout has it, so that the
# grade drops into its place
set pins(released) flow/2g5/fmt_part_pins.tcl
set pins(hor_layers) Metal3
set pins(ver_layers) Metal4
set pins(corner_avoidance) 10

# scan
set scan(enable_pin) {*u_clock_gate.u_cell/SCE}
set scan(clock_gate) sg13g2_slgcp_1
set scan(exclude) {}

# scan stitching
# Each chain is {scan_in scan_out branches}, and clk_core/K:N is the K-th of N slices of
# the ungated flops, cut along x. Channel 1 lies west, so it takes the west slice. The
# ungated flops come last, because most of them stand at the north pins beside scan_out.
set stitch(branch_roots) {*u_clock_gate.u_cell}
set stitch(lockup) sg13g2_dllrq_1
# The top holds the partition's scan outputs low outside shift, so they need no gate here.
set stitch(output_gate) {}
set stitch(band) 20
set stitch(chains) {
  {scan_in[0] scan_out[0] {g_channel?0?.u_clock_gate.u_cell clk_core/1:2}}
  {scan_in[1] scan_out[1] {g_channel?1?.u_clock_gate.u_cell clk_core/0:2}}
}
set stitch(tapped) {}
set stitch(block_chains) {}

# grid
# Stripes are {layer width pitch offset}; the top level joins the TopMetal1 pins. At an
# 84 um pitch a net the partition's own drop stays near a fifth of its share. A wider
# pitch moves the drop to the top, whose stripes then feed fewer pins.
set grid(rail_width) 0.44
set grid(core_stripes) {
  {TopMetal1 4.0 84.0 10.0}
}
set grid(core_connects) {
  {Metal1 TopMetal1}
}
set grid(sram_stripes) {
  {Metal5 2.5 14.0 4.0}
}
set grid(sram_connects) {
  {Metal4 Metal5}
  {Metal5 TopMetal1}
}
set grid(block_connects) {}
set grid(pins) TopMetal1
set grid(cell_free) {}

# GDS fill
# The GDS gets the kit's filler shapes, so that every layer meets the density rules. Each
# entry: layer, spacing to the layer's own shapes, spacing between fill boxes, inset from
# the die edge, and boxes {width height step_x step_y} in um, each filling what the ones
# before it left. Activ keeps its spacing from the cell outlines instead, because no
# device layer may lie over a cell. The SRAMs carry their own density below Metal5.
set fill(layers) {
  {Activ 1.1 0.42 1.1 {{3.4 3.4 4.0 4.0} {1.4 1.4 2.0 2.0}}}
  {Metal1 0.42 0.42 1.0 {{3.0 3.0 3.42 3.42} {3.0 1.0 3.42 1.42} {1.0 1.0 1.42 1.42}}}
  {Metal2 0.42 0.42 1.0 {{3.0 3.0 3.42 3.42} {1.0 3.0 1.42 3.42} {1.0 1.0 1.42 1.42}}}
  {Metal3 0.42 0.42 1.0 {{3.0 3.0 3.42 3.42} {3.0 1.0 3.42 1.42} {1.0 1.0 1.42 1.42}}}
  {Metal4 0.42 0.42 1.0 {{3.0 3.0 3.42 3.42} {1.0 3.0 1.42 3.42} {1.0 1.0 1.42 1.42}}}
  {Metal5 0.42 0.42 1.0 {{3.0 3.0 4.2 4.2} {3.0 1.0 3.42 1.42}}}
  {TopMetal1 3.05 3.05 3.1 {{8.0 8.0 11.1 11.1} {5.0 5.0 8.1 8.1}}}
  {TopMetal2 3.05 3.05 3.1 {{10.0 8.8 13.05 13.05} {5.0 5.0 8.05 8.05}}}
}
# TopMetal2 belongs to the top, whose stripes cross the partition 10 um wide at a 25 um
# pitch, the first centred 11.38 um above the south edge. The fill keeps out of these
# bands and 3.05 um beyond them (the kit's fill spacing is 3 um), which leaves 8.9 um
# bands for boxes 8.8 um tall. Each entry: layer, lowest y, height and pitch in um.
set fill(clear) {
  {TopMetal2 3.33 16.1 25.0}
}

# global placement
set gplace(density) 0.60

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
# Each entry: grid name, the pattern of the cells it covers, columns and rows. Each island
# is centred on the covered cell nearest to the centre of its grid box.
set spares(islands) {}
set spares(grid) {
  {channels u_channel* 6 3}
}

# detailed placement
set dplace(max_displacement) {100 20}

# clock tree
set cts(cluster_size) 8
set cts(buffer_distance) 160
set cts(skew_bound) 0.15
set cts(options) {}
set cts(small_clock_nets) {}
set cts(taps) {}
set cts(tap_buffer) sg13g2_buf_4
set cts(block_clock) clk_core
set cts(setup_margin) 0.05
# Hold into the SRAMs needs this margin at the fast corner.
set cts(hold_margin) 0.1

# global route
# Metal2 is kept emptier for pin access, which shortens detailed routing.
set groute(adjustments) {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set groute(setup_margin) 0.0
set groute(hold_margin) 0.1
set groute(diode) sg13g2_antennanp
set groute(block_diode) sg13g2_antennanp
set groute(antenna_margin) 10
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
# nominal extraction) to this margin, as at the top
set eco(cap_scale,slow) 1.12
set eco(cap_scale,fast) 0.88
set eco(setup_margin) 0.3
