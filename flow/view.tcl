# partition views for the top: the abstract LEF, or the timing model of one corner

source flow/setup.tcl

if {[file extension $::env(VIEW)] eq ".lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW)
} else {
  read_sdc $::env(SDC_FILE)
  source $rc_script
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$corner $::env(VIEW)
}
