# partition views for the top: the abstract LEF, or the timing model of one corner

source flow/setup.tcl

if {[file extension $::env(VIEW)] eq ".lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW)
} else {
  # The routed tree, and the corner's parasitics as sign-off extracts them
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  write_timing_model -library_name ${level}_$corner $::env(VIEW)
}
