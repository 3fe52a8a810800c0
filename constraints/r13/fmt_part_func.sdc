# fmt_part, functional mode

create_clock -name clk_core -period 7.272 [get_ports clk_core]

# Scan is off, so clock-gate test enables and scan muxes are static
set_case_analysis 0 [get_ports scan_mode]

# Shift enable is low outside shift, so scan muxes select functional data
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fmt_part_common.sdc]
