# Flat power of one testbench run from its windowed activity

source scripts/sta/flat_design.tcl
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The activity must come from a run at the constraints' core clock. A run at another
# period scales every toggle rate, and the shares of full load would hide it.
set out $::env(OUT_PREFIX)
set run [file tail $out]
set window [open $::env(WINDOW)]
while {[gets $window line] >= 0} {
  if {[llength $line] == 2} {
    set window_entry([lindex $line 0]) [lindex $line 1]
  }
}
close $window
set period [format %g [get_property [get_clocks clk_core] period]]
if {![info exists window_entry(clock_period_ns)] || ![string is double -strict $window_entry(clock_period_ns)]} {
  puts "power: $run: $::env(WINDOW) gives no clock_period_ns, FAIL"
  exit 1
}
set run_period $window_entry(clock_period_ns)
if {abs($run_period - $period) > 0.0005} {
  puts "power: $run: activity run at $run_period ns, clk_core of $::env(SDC) is $period ns, FAIL"
  exit 1
}
puts "power: $run: activity run at $run_period ns, clk_core $period ns"
set stream [open $out.period w]
puts $stream $period
close $stream

read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)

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
