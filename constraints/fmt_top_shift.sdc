# fmt_top, scan shift

create_clock -name clk_core -period 40.0 [get_ports clk_core]

create_clock -name tck -period 50.0 [get_ports tck]

# Test mode is on, so the test clock mux gives the AXI domain clk_core and the core and
# AXI reset synchronizers are bypassed
set_case_analysis 1 [get_pins {u_jtag_tap.test_mode$*/Q}]

# Only shift paths are timed here, because capture runs at the functional clock
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fmt_top_common.sdc]
