# Worst setup paths of a level in the functional mode at one corner, for the path classes
# of a trial: LEVEL, INPUT_DB, SDC_FILE, CORNER, REPORT, PATHS, and SPEF (routed) or none
# (placement estimate). Clocks propagate where the database has a tree.

source flow/setup.tcl
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
source flow/timing.tcl

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set_mode func
report_checks -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 3 > $::env(REPORT)
puts [format "trial paths: %s WNS %.3f ns, TNS %.3f ns at %s" $level [sta::worst_slack -max] \
  [sta::total_negative_slack -max] $corner]
