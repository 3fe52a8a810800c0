# fmt_top layout settings of release 2.2 of the 2.5 Gb/s grade: the grade's, with the AXI
# branch behind its clock gate
source flow/2g5/fmt_top.tcl

# floorplan and pins
set pins(released) flow/2g5r22/fmt_top_pins.tcl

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
# the mux of release 2.1. Tapped at 1.3 ns, the gate put the AXI registers 1.3 ns ahead of
# the core registers in flat timing, against 0.9 ns in release 2.1, and the bridge's state
# into TSM_WDATA kept only 0.012 ns of setup, so the gate is tapped at 1.7 ns.
# The mean arrival that the taps count from includes the AXI registers, which are on
# clk_core in shift. Behind the mux they came late there, and behind the tapped gate they
# come with the core registers, so the mean at the tree is 2.97 ns against 3.39 ns in
# release 2.1, and the port register and the loop buffer's SRAMs keep their arrival of
# release 2.1 with offsets smaller by about that much. The AXI reset's last synchronizer
# stage reaches the sequencer's run control across the top, and came within 0.003 ns of
# setup at sign-off with the core registers, so it is tapped 0.3 ns early. Its other
# loads are the AXI registers, which arrive earlier still.
set cts(taps) {
  {u_clock_reset.u_axi_clock_gate.u_cell/CLK 1.7}
  {u_clock_reset.axi_phase$*/CLK mean-0.1}
  {u_loop_buffer.u_sram_high.u_macro/A_CLK mean-0.1}
  {u_loop_buffer.u_sram_low.u_macro/A_CLK mean-0.1}
  {u_clock_reset.u_axi_reset.stages?2?$*/CLK mean-0.3}
}

# detailed placement
# Test mode reaches the partitions on a net of about 4.7 mm that case analysis holds
# constant in every mode, so no repair buffered it and sign-off read a 5.06 ns slew at the
# slow corner against 2.507 ns.
set dplace(held_nets) {u_part0/scan_mode sg13g2_buf_8}
