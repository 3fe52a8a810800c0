# fmt_part layout settings, by stage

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
set pins(hor_layers) Metal3
set pins(ver_layers) Metal4
set pins(corner_avoidance) 10

# scan
set scan(enable_pin) {*u_clock_gate.u_cell/SCE}
set scan(clock_gate) sg13g2_slgcp_1
set scan(exclude) {}

# grid
# Stripes are {layer width pitch offset}; the top level joins the TopMetal1 pins.
set grid(rail_width) 0.44
set grid(core_stripes) {
  {TopMetal1 4.0 42.0 10.0}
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

# global placement
set gplace(density) 0.60

# detailed placement
set dplace(max_displacement) {100 20}
