# fmt_top of the 2.5 Gb/s grade, functional mode

create_clock -name clk_core -period 6.4 [get_ports clk_core]

# The AXI clock is declared on the test clock mux after the divider register, because a
# generated clock on the divider's own output stops the tree builder
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_clock_reset.u_axi_clock_mux.u_cell/X]

create_clock -name tck -period 50.0 [get_ports tck]

# Test mode is off, so the divider drives clk_axi and the reset synchronizers are in use
set_case_analysis 0 [get_pins {u_jtag_tap.test_mode$*/Q}]

# Test mode is off, so no flop selects its scan data and the scan inputs are idle. Their
# paths are timed in shift, at the test clock.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] fmt_top_common.sdc]
