# fmt_top of release 2.2 of the 2.5 Gb/s grade, memory BIST mode

# BIST runs on the functional clocks
create_clock -name clk_core -period 6.4 [get_ports clk_core]

# clk_axi is clk_core behind the AXI clock gate, open in every second cycle, so it rises
# at the core's rising edges, falls half a core cycle later and repeats every two cycles
create_generated_clock -name clk_axi -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clock_reset.u_axi_clock_gate.u_cell/GCLK]

create_clock -name tck -period 50.0 [get_ports tck]

# Test mode is off, so the AXI clock gate has no shift enable and the reset synchronizers
# are in use
set_case_analysis 0 [get_pins {u_jtag_tap.test_mode$*/Q}]

# Test mode is off, so no flop selects its scan data and the scan inputs are idle. Their
# paths are timed in shift, at the test clock.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] fmt_top_common.sdc]
