# Clock insertion delay from the clk_core port, flat, at the slow corner

source scripts/sta/flat_design.tcl
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set limit $::env(LIMIT_NS)
set report_file $::env(REPORT)
set gate_cells $::env(GATE_CELLS)

# Register clock pins and both clock pins of every SRAM, without the clock gates
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $gate_cells} {
    continue
  }
  lappend sinks $pin
}
foreach pin [get_pins -hierarchical -quiet {*/A_CLK */A_BIST_CLK}] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
    set sram_pin([get_full_name $pin]) 1
    if {$pin ni $sinks} {
      lappend sinks $pin
    }
  }
}
if {[llength $sinks] == 0} {
  error "owncheck: no clock sinks found"
}

# A built tree drives nearly every sink from a buffer or an inverter. Before the tree the
# sinks hang straight on the gates and on the clock port.
set buffered 0
set largest_driver ""
set largest_load 0
foreach pin $sinks {
  set driver [flat_driver $pin]
  set name [expr {$driver eq "" ? "none" : [get_full_name $driver]}]
  if {![info exists driver_load($name)]} {
    set driver_load($name) 0
    set driver_buffered($name) 0
    if {$driver ne "" && ![$driver is_top_level_port]} {
      set cell [get_cells -of_objects $driver]
      set driver_buffered($name) [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
    }
  }
  incr driver_load($name)
  incr buffered $driver_buffered($name)
  if {$driver_load($name) > $largest_load} {
    set largest_load $driver_load($name)
    set largest_driver $name
  }
}
set buffered_share [expr {100.0 * $buffered / [llength $sinks]}]
puts [format "insertion: %d sinks, %.1f%% driven by tree buffers, largest load %d sinks on %s" \
  [llength $sinks] $buffered_share $largest_load $largest_driver]
if {$buffered_share < 50.0} {
  puts "insertion: no clock tree in this netlist, so no insertion delay can be measured"
  puts [format "insertion: maximum -, limit %.2f ns, FAIL" $limit]
  exit 1
}

# Latency of each edge against its own clock edge, and the larger one counts
set stream [open $report_file w]
puts $stream "pin\tclock\tlatency_ns"
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk_axi" in $clocks} {
    set clock clk_axi
  } elseif {"clk_core" in $clocks} {
    set clock clk_core
  } elseif {[llength $clocks] > 0} {
    incr others([join $clocks ,])
    continue
  } else {
    lappend unclocked $name
    continue
  }
  lassign [lmap edge [[get_clocks $clock] waveform] {sta::time_sta_ui $edge}] rise_edge fall_edge
  set period [get_property [get_clocks $clock] period]
  set rise [expr {[get_property $pin arrival_max_rise] - $rise_edge}]
  set fall [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
  set latency [expr {max($rise, $fall)}]
  if {min($rise, $fall) < 0.0 || $latency >= $period} {
    error "owncheck: $name has latencies $rise and $fall ns on $clock, which this script can't read"
  }
  lappend latencies($clock) [list $latency $name]
  set level [expr {[string match u_part*/* $name] ? [lindex [split $name /] 0] : "top"}]
  if {[info exists sram_pin($name)]} {
    set level SRAMs
  }
  if {![info exists level_maximum($level)] || $latency > $level_maximum($level)} {
    set level_maximum($level) $latency
  }
  puts $stream [format "%s\t%s\t%.4f" $name $clock $latency]
}
close $stream

if {[llength $unclocked] > 0} {
  puts "insertion: [llength $unclocked] sinks have no clock, for example [lrange $unclocked 0 4]"
  puts [format "insertion: maximum -, limit %.2f ns, FAIL" $limit]
  exit 1
}
foreach {clocks count} [array get others] {
  puts "insertion: $count sinks on $clocks are not fed from clk_core and are left out"
}

# Distribution by clock, with the AXI branch apart
set worst 0.0
foreach clock {clk_core clk_axi} {
  if {![info exists latencies($clock)]} {
    error "owncheck: no sink on $clock"
  }
  set sorted [lsort -real -index 0 $latencies($clock)]
  set count [llength $sorted]
  set values [lmap entry $sorted {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set median [lindex $values [expr {$count / 2}]]
  lassign [lindex $sorted end] maximum maximum_pin
  puts [format "insertion: %s %d sinks, min %.3f, median %.3f, mean %.3f, max %.3f ns at %s" \
    $clock $count [lindex $values 0] $median $mean $maximum $maximum_pin]

  array unset bins
  foreach value $values {
    incr bins([expr {int(floor($value / 0.25))}])
  }
  foreach bin [lsort -integer [array names bins]] {
    puts [format "insertion:   %s %5.2f to %5.2f ns %6d" $clock [expr {$bin * 0.25}] [expr {($bin + 1) * 0.25}] $bins($bin)]
  }
  set worst [expr {max($worst, $maximum)}]
}

foreach level [lsort [array names level_maximum]] {
  puts [format "insertion: %-8s max %.3f ns" $level $level_maximum($level)]
}

set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts [format "insertion: maximum %.3f ns, limit %.2f ns, %s" $worst $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
