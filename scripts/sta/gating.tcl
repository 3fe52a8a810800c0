# Share of flops behind a clock gate, counted flat over the top and every partition

source scripts/sta/flat_design.tcl
read_sdc $::env(SDC)

set limit $::env(LIMIT_PCT)
set gate_cells $::env(GATE_CELLS)

# A clock pin is gated when a gate drives its net or lies upstream of that driver. Only
# inputs that carry a clock are followed, so a mux select or a gate enable never counts.
proc pin_gated {pin} {
  global gate_cells gated_driver
  set driver [flat_driver $pin]
  if {$driver eq "" || [$driver is_top_level_port]} {
    return 0
  }
  set name [get_full_name $driver]
  if {[info exists gated_driver($name)]} {
    return $gated_driver($name)
  }
  set gated_driver($name) 0
  set cell [get_cells -of_objects $driver]
  if {[get_property $cell ref_name] in $gate_cells} {
    set gated_driver($name) 1
  } else {
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]] > 0 && [pin_gated $input]} {
        set gated_driver($name) 1
        break
      }
    }
  }
  return $gated_driver($name)
}

set flops 0
set gated 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in [concat $gate_cells $sram_masters]} {
    continue
  }
  set name [get_full_name $cell]
  set level [expr {[string match u_part*/* $name] ? [lindex [split $name /] 0] : "top"}]
  incr level_flops($level)
  incr flops
  if {[pin_gated $pin]} {
    incr level_gated($level)
    incr gated
  } else {
    regexp {^(?:u_part\d/)?([^.]+)} $name -> unit
    incr ungated_unit($unit)
  }
}
if {$flops == 0} {
  error "owncheck: no flops found"
}

foreach level [lsort [array names level_flops]] {
  set count [expr {[info exists level_gated($level)] ? $level_gated($level) : 0}]
  puts [format "gating: %-8s %6d of %6d flops gated (%.1f%%)" $level $count $level_flops($level) \
    [expr {100.0 * $count / $level_flops($level)}]]
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 [array get ungated_unit]]
foreach {unit count} [lrange $ranked 0 19] {
  puts [format "gating:   ungated in %-32s %6d" $unit $count]
}

set share [expr {100.0 * $gated / $flops}]
set verdict [expr {$share >= $limit ? "PASS" : "FAIL"}]
puts [format "gating: %d of %d flops behind clock gates, %.1f%%, limit %.1f%%, %s" $gated $flops $share $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
