# Flat power of one testbench run from its windowed activity

source scripts/sta/flat_design.tcl
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)

set out $::env(OUT_PREFIX)
report_activity_annotation > $out.annotation
report_power -digits 6 -format json > $out.groups.json
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
report_power -instances $leaves -digits 6 -format json > $out.instances.json
