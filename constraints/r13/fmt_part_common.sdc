# fmt_part constraints common to all modes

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

# The partition's timing views are written with FMT_VIEW_SDC set, because a driving
# cell on clk_core would be counted into every arc of the view.
if {![info exists ::env(FMT_VIEW_SDC)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set core_period [get_property [get_clocks clk_core] period]

# Inputs are registered beside the pins, and the top spends 60% of the period
set top_share [expr {0.6 * $core_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core_arrival -max $top_share $inputs
set_input_delay {*}$core_arrival -min 0.0 $inputs

# Serializer outputs take the top's 2.6 ns budget plus 0.3 ns of its wiring
set mask_outputs [get_ports ser_*]
set_output_delay {*}$core_arrival -max 2.9 $mask_outputs
set_output_delay {*}$core_arrival -min 0.0 $mask_outputs

# Timing-set, BIST, status and scan outputs go to top registers
set top_outputs [get_ports {tsm_ack tsm_rdata* bist_fail* bist_done* status_* scan_out*}]
set_output_delay {*}$core_arrival -max $top_share $top_outputs
set_output_delay {*}$core_arrival -min 0.0 $top_outputs
