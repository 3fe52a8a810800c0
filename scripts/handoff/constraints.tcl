# One mode's constraints as read on the routed level, written out for the hand-off with
# every port budget's reference register and the common file resolved

source flow/setup.tcl

# The parasitics come first, so that the reference registers are chosen from the routed
# clock arrivals
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(SDC_OUT)
