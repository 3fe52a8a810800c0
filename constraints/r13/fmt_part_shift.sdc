# fmt_part, scan shift and capture

create_clock -name clk_core -period 40.0 [get_ports clk_core]

# Test mode lets every clock-gate test enable follow scan_en, so all chains shift
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free, because the stuck-at capture cycle runs at the same 40 ns test
# clock as shift, so both the scan and the functional inputs of every flop are timed here

source [file join [file dirname [info script]] fmt_part_common.sdc]
