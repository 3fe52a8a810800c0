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

# SRAMs and the cells of the clock network (every other cell that drives a clock, clock
# gates included), which the report's Macro and Clock groups hold, so that each level's
# power can be split the same way
set stream [open $out.classes w]
foreach cell $leaves {
  if {[get_property $cell ref_name] in $sram_masters} {
    puts $stream "[get_full_name $cell]\tsram"
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      puts $stream "[get_full_name $cell]\tclock"
      break
    }
  }
}
close $stream
