# Release 1.2: the core reset's shortest paths to the STICKY view's D pins at the edge that
# asserts it. The view must still take the pre-reset bus at that edge, so both the hold
# of its load (eco_sticky_load) and the mask's clear (through the sequencer's
# asynchronous clears, which timing stops at unless their arcs are enabled) must reach
# the D pins after the view's hold window. Reads a routed database and its extraction.

source flow/setup.tcl
set ::clock_tree_built 1
source flow/timing.tcl
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $::env(SPEF)
}
set sta_preset_clear_arcs_enabled 1

set source [lindex [get_cells u_clock_reset.u_core_reset.stages*] end]
set view [get_pins u_axi_regs.view_sticky*/D]

# Through the load's hold, and through the clear of the sequencer's sticky state
report_checks -path_delay min -from $source -through [get_pins eco_sticky_load/B] -to $view -digits 3
report_checks -path_delay min -from $source -through [get_pins u_sequencer.*/RESET_B] -to $view -digits 3
