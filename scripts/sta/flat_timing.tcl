# Flat setup and hold of one mode at one corner, across the partition boundary

source scripts/sta/flat_design.tcl

# After the tree, port budgets count from the flat mean arrival, as at sign-off
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

set mode $::env(MODE)
set report_file $::env(REPORT)
set result_file $::env(RESULT)

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 > $report_file
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report_file

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    error "owncheck: no slack found in $mode at $corner"
  }
}

set stream [open $result_file w]
puts $stream [format "%s %s %.3f %.3f %.3f %.3f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
close $stream
