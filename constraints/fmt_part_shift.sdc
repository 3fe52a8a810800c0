# fmt_part, scan shift

create_clock -name clk_core -period 40.0 [get_ports clk_core]

# Test mode holds every clock-gate test enable high, so all chains shift
set_case_analysis 1 [get_ports scan_mode]

# Only shift paths are timed here, because capture runs at the functional clock
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fmt_part_common.sdc]
