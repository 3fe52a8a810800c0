# fmt_top of release 1.3, scan shift and capture

create_clock -name clk_core -period 40.0 [get_ports clk_core]

create_clock -name tck -period 50.0 [get_ports tck]

# Test mode is on, so the AXI clock gate passes clk_core on every edge while scan_en is
# high and the core and AXI reset synchronizers are bypassed
set_case_analysis 1 [get_pins {u_jtag_tap.test_mode$*/Q}]

# scan_en is left free, because the stuck-at capture cycle runs at the same 40 ns test
# clock as shift, so both the scan and the functional inputs of every flop are timed here

source [file join [file dirname [info script]] fmt_top_common.sdc]
