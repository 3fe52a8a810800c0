# fmt_top layout settings of release 1.3: release 1.0.1's, with the AXI branch behind its
# clock gate and every signal pin where release 1.2's routed top has it
source flow/fmt_top.tcl

# floorplan and pins
set pins(released) flow/r13/fmt_top_pins.tcl

# scan stitching
# The AXI clock gate heads the AXI branch, and no register is tapped off its branch.
set stitch(branch_roots) {*u_gate.u_cell *u_axi_clock_gate.u_cell}
set stitch(tapped) {}
set stitch(chains) {
  {scan_in[0] scan_out[0] {clk_core u_clock_reset.u_axi_clock_gate.u_cell u_vector_dist.u_gate_bist.u_gate.u_cell}}
  {scan_in[1] scan_out[1] {u_vector_dist.u_gate_lbs.u_gate.u_cell u_vector_dist.g_partition?*?.u_gate_dist.u_gate.u_cell}}
}

# clock tree
# The AXI branch is the gate and the AXI tree, without the divider's clock to output and
# the mux of release 1.2, so the gate is tapped about 0.3 ns later than the divider was.
set cts(taps) {
  {u_clock_reset.u_axi_clock_gate.u_cell/CLK 1.3}
  {u_clock_reset.axi_phase$*/CLK mean-0.4}
}
