# fmt_top of release 1.3, constraints common to all modes

# Clock margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules
set_max_fanout 8 [current_design]

# Loads and drivers
set_load 0.010 [all_outputs]

# The top's timing views are written with FMT_VIEW_SDC set, because a driving cell on
# clk_core would be counted into every arc of the view.
if {![info exists ::env(FMT_VIEW_SDC)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set core_period [get_property [get_clocks clk_core] period]

# Vector stream and AXI phase
set stream_inputs [get_ports {vec_valid vec_data*}]
set_input_delay {*}$core_arrival -max 3.6 $stream_inputs
set_input_delay {*}$core_arrival -min 0.0 $stream_inputs
set stream_outputs [get_ports {vec_ready axi_phase}]
set_output_delay {*}$core_arrival -max 3.6 $stream_outputs
set_output_delay {*}$core_arrival -min 0.0 $stream_outputs

# Serializer masks and verniers
set mask_outputs [get_ports ser_*]
set_output_delay {*}$core_arrival -max 2.6 $mask_outputs
set_output_delay {*}$core_arrival -min 0.0 $mask_outputs

# AXI4-Lite, on clk_core in shift, whose constraints define no clk_axi, since the AXI
# clock gate passes clk_core on every edge while scan_en is high
set axi_clock clk_axi
if {![llength [get_clocks -quiet clk_axi]]} {
  set axi_clock clk_core
}
set axi_arrival [at_mean_arrival $axi_clock]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_arrival -max 6.5 $axi_inputs
set_input_delay {*}$axi_arrival -min 0.0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_arrival -max 6.5 $axi_outputs
set_output_delay {*}$axi_arrival -min 0.0 $axi_outputs

# TAP
set tck_arrival [at_mean_arrival tck]
set_input_delay {*}$tck_arrival -max 20.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck_arrival -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tck_arrival -max 20.0 [get_ports jtag_tdo]
set_output_delay {*}$tck_arrival -min 0.0 [get_ports jtag_tdo]

# Scan ports, 40% of the period each way
set scan_share [expr {0.4 * $core_period}]
set_input_delay {*}$core_arrival -max $scan_share [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_arrival -max $scan_share [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out*]

# Resets
set resets [get_ports {rst_core_n axi_rst_n trst_n}]
# The reset pins are referred to the clock of the synchronizer that takes them, so the
# first stages are timed endpoints; the bound below replaces the budget
set_input_delay -clock clk_core 0.0 [get_ports {rst_core_n axi_rst_n}]
set_input_delay -clock tck 0.0 [get_ports trst_n]

# Each reset pin is asynchronous and enters a reset synchronizer, so it keeps a bound of
# one core period instead of a budget against a clock
set_max_delay -ignore_clock_latency -from $resets $core_period

# Asynchronous resets have no hold relation to any clock
set_false_path -hold -from $resets

# TAP crossings
set core_clocks [get_clocks clk_*]

# Signals from tck to the core clocks pass a synchronizer or are static in the mode that
# reads them, so only a bound of one core period is kept
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to $core_clocks $core_period

# BIST status from the core clocks is synchronized into tck, so it keeps the same bound
set_max_delay -ignore_clock_latency -from $core_clocks -to [get_clocks tck] $core_period

# tck is asynchronous to the core clocks, so no hold relation exists in either direction
set_false_path -hold -from [get_clocks tck] -to $core_clocks

# The same for paths from the core clocks into the TAP
set_false_path -hold -from $core_clocks -to [get_clocks tck]
