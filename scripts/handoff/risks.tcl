# The three known risks on a routed level at one corner: root-gate enables across the
# spine (top), the mask shift beside the SRAM strips (partition), and the mask outputs
# off one partition edge (both). Positions and congestion do not depend on the corner
# and are printed in the slow session only.

source flow/setup.tcl

# Sign-off parasitics first, so that the port budgets count from the routed arrivals
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set positions [expr {$corner eq "slow"}]
set side [dict get {slow max fast min typ max} $corner]
set check [dict get {max setup min hold} $side]

# Worst path of a report_checks call: slack, startpoint and endpoint
proc worst_path {args} {
  with_output_to_variable text {report_checks {*}$args -path_delay $::side -digits 3}
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
      || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "risks: no path for report_checks $args"
  }
  return [list $slack $start $end]
}

proc instance_center {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "risks: no instance $name"
  }
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Names from the netlist hold brackets, which patterns would read as wildcards
proc literal {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc format_xy {xy} {
  return [format "(%.1f, %.1f)" {*}$xy]
}

proc clock_arrival {pin_name} {
  set arrival [get_property [get_pins [literal $pin_name]] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "risks: no clock arrival at $pin_name"
  }
  return $arrival
}

# Instance of a path's start or end point, which the report names by its instance or its
# pin; empty for a port
proc pin_instance {name} {
  if {[llength [get_ports -quiet [literal $name]]] > 0} {
    return ""
  }
  if {[llength [get_cells -quiet [literal $name]]] == 1} {
    return $name
  }
  return [get_full_name [get_cells -of_objects [get_pins [literal $name]]]]
}

# Clock arrival at a register, midway between early and late
proc register_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return ""
  }
  return [expr {($late + $early) / 2}]
}

# Mean over the level's own registers, without macros and clock gates
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [$master getName] eq $::scan(clock_gate)} {
      continue
    }
    set arrival [register_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "risks: no register clock arrival"
  }
  return [expr {$total / $count}]
}

# Macros of the level
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [$inst getName] [box_microns [$inst getBBox]]]
  }
}

proc inside {x y box} {
  lassign $box left bottom right top
  return [expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}]
}

# Global-route usage of the gcells whose centres lie in a box and under no macro, per
# layer: mean and largest share of tracks used or blocked, and gcells over full
proc gcell_usage {box layers} {
  set gcells [$::block getGCellGrid]
  if {$gcells eq "NULL"} {
    error "risks: the database holds no global-route grid"
  }
  set grid_x [$gcells getGridX]
  set grid_y [$gcells getGridY]
  lassign [box_microns [$::block getDieArea]] die_left die_bottom die_right die_top
  set result {}
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set shares {}
    set full 0
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
      set left [microns [lindex $grid_x $i]]
      set right [expr {$i + 1 < [llength $grid_x] ? [microns [lindex $grid_x $i+1]] : $die_right}]
      set x [expr {($left + $right) / 2}]
      for {set j 0} {$j < [llength $grid_y]} {incr j} {
        set bottom [microns [lindex $grid_y $j]]
        set top [expr {$j + 1 < [llength $grid_y] ? [microns [lindex $grid_y $j+1]] : $die_top}]
        set y [expr {($bottom + $top) / 2}]
        if {![inside $x $y $box]} {
          continue
        }
        if {[llength [lsearch -all -inline -index 0 [lmap item $::macro_boxes {expr {[inside $x $y [lindex $item 1]] ? 1 : 0}}] 1]] > 0} {
          continue
        }
        set capacity [$gcells getCapacity $layer $i $j]
        if {$capacity <= 0} {
          continue
        }
        set share [expr {[$gcells getUsage $layer $i $j] / $capacity}]
        lappend shares $share
        if {$share > 1.0} {
          incr full
        }
      }
    }
    if {[llength $shares] == 0} {
      error "risks: no gcell with tracks on $layer_name in [format_xy [lrange $box 0 1]] to [format_xy [lrange $box 2 3]]"
    }
    set mean [expr {[tcl::mathop::+ {*}$shares] / [llength $shares]}]
    lappend result [list $layer_name [llength $shares] $mean [tcl::mathfunc::max {*}$shares] $full]
  }
  return $result
}

proc print_usage {label usage} {
  foreach item $usage {
    lassign $item layer count mean largest full
    puts [format "  %-28s %-9s %5d gcells, mean %5.1f%%, largest %5.1f%%, %d over full" \
      $label $layer $count [expr {100 * $mean}] [expr {100 * $largest}] $full]
  }
}

puts "risks: $level at the $corner corner, $check slack, parasitics [file tail $::env(SPEF)]"

# Risk 1: root-gate enables that cross the spine. The path into each gate's enable
# register starts at the request register in the distribution logic; the register then
# drives the gate beside it.
if {[info exists ::env(ROOT_GATES)] && $::env(ROOT_GATES) ne ""} {
  lassign [box_microns [$block getDieArea]] die_left die_bottom die_right die_top
  set row_top 0.0
  foreach item $macro_boxes {
    if {[regexp {^u_part} [lindex $item 0]]} {
      set row_top [expr {max($row_top, [lindex $item 1 3])}]
    }
  }
  puts "\nroot-gate enables (partition row up to y = [format %.1f $row_top] um; spine along its north side)"
  puts [format "  %-42s %8s %-17s %8s %8s %-17s %7s %8s %s" gate clock at gating register at apart request from]
  set gates [lsort [names [get_cells $::env(ROOT_GATES)]]]
  if {[llength $gates] == 0} {
    error "risks: no root gate matches $::env(ROOT_GATES)"
  }
  foreach gate $gates {
    set gate_xy [instance_center $gate]
    set gate_clock [clock_arrival $gate/CLK]
    lassign [worst_path -to [get_pins [literal $gate/GATE]]] gating_slack register_pin
    set register [pin_instance $register_pin]
    set register_xy [instance_center $register]
    lassign [worst_path -to [get_pins -of_objects [get_cells [literal $register]] -filter "name == D"]] \
      request_slack request_pin
    set request [pin_instance $request_pin]
    set request_text [expr {$request eq "" ? $request_pin : $request}]
    set request_xy [expr {$request eq "" ? {} : [instance_center $request]}]
    puts [format "  %-42s %8.3f %-17s %8.3f %8.3f %-17s %7.1f %8.3f %s %s" \
      [string map {u_vector_dist. {} .u_gate.u_cell {}} $gate] $gate_clock [format_xy $gate_xy] $gating_slack \
      [clock_arrival $register/CLK] [format_xy $register_xy] [distance $gate_xy $register_xy] \
      $request_slack [expr {$request_xy eq "" ? "port" : [format_xy $request_xy]}] $request_text]
  }
  puts "  (clock: arrival at the gate; gating: $check slack at its enable pin; register: clock arrival at the enable"
  puts "  register beside it; apart: um from gate to register; request: $check slack into that register, and where it starts)"
}

# Risk 2: the mask shift (the merged registers of each channel) beside the SRAM strips,
# which block Metal1 to Metal4. A strip is the SRAM's width on its pin side, to the depth
# given.
if {[info exists ::env(SHIFT_REGISTERS)] && $::env(SHIFT_REGISTERS) ne ""} {
  set depth $::env(STRIP_DEPTH_UM)
  set layers [split [string map {- " "} $design(signal_layers)] " "]
  set layer_names {}
  set inside_range 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq [lindex $layers 0]} {
      set inside_range 1
    }
    if {$inside_range} {
      lappend layer_names [$layer getName]
    }
    if {[$layer getName] eq [lindex $layers end]} {
      set inside_range 0
    }
  }
  puts "\nmask shift beside the SRAM strips (strip depth $depth um, layers $layer_names)"
  puts "  (gcell usage is the share of a gcell's tracks that the last global route used or held back,"
  puts "  the flow's layer adjustments included; gcells under a macro are left out)"
  if {$positions} {
    print_usage "whole level" [gcell_usage [box_microns [$block getDieArea]] $layer_names]
  }
  foreach item $macro_boxes {
    lassign $item sram box
    lassign $box left bottom right top
    set inst [$block findInst $sram]
    # pins face the logic: the side with more signal pins
    set north 0
    set south 0
    set centre [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        if {[lindex [$iterm getAvgXY] 2] > $centre} {
          incr north
        } else {
          incr south
        }
      }
    }
    if {$north > $south} {
      set strip [list $left $top $right [expr {$top + $depth}]]
      set facing north
    } else {
      set strip [list $left [expr {$bottom - $depth}] $right $bottom]
      set facing south
    }
    set registers [get_cells $::env(SHIFT_REGISTERS)]
    set in_strip {}
    foreach register [names $registers] {
      if {[inside {*}[instance_center $register] $strip]} {
        lappend in_strip $register
      }
    }
    puts "  SRAM $sram, pins $facing, strip [format_xy [lrange $strip 0 1]] to [format_xy [lrange $strip 2 3]]:\
      [llength $in_strip] of [llength $registers] shift registers in it"
    if {$positions} {
      print_usage "strip" [gcell_usage $strip $layer_names]
    }
    if {[llength $in_strip] > 0} {
      lassign [worst_path -to [get_pins -of_objects [get_cells [lmap name $in_strip {literal $name}]] -filter "name == D"]] slack start end
      puts [format "  worst %s path into the strip's shift registers: %.3f ns, %s to %s" $check $slack $start $end]
    }
  }
  foreach channel_pattern $::env(SHIFT_CHANNELS) {
    set registers [get_cells $channel_pattern]
    set xs [lsort -real [lmap name [names $registers] {lindex [instance_center $name] 0}]]
    set ys [lsort -real [lmap name [names $registers] {lindex [instance_center $name] 1}]]
    set low [expr {int(0.05 * [llength $xs])}]
    set high [expr {int(0.95 * [llength $xs])}]
    set box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
    puts "  $channel_pattern: [llength $registers] registers, 90% of them in [format_xy [lrange $box 0 1]] to [format_xy [lrange $box 2 3]]"
    if {$positions} {
      print_usage "that box" [gcell_usage $box $layer_names]
    }
    lassign [worst_path -to [get_pins -of_objects $registers -filter "name == D"]] slack start end
    puts [format "  worst %s path into them: %.3f ns, %s to %s" $check $slack $start $end]
    lassign [worst_path -from [get_pins -of_objects $registers -filter "name == Q"]] slack start end
    puts [format "  worst %s path out of them: %.3f ns, %s to %s" $check $slack $start $end]
  }
}

# Risk 3: the mask outputs of a partition edge. Pitch and layers from the pins, skew of
# the launching registers' clocks against the mean of all registers, and the ports' slack.
if {[info exists ::env(MASK_PORTS)] && $::env(MASK_PORTS) ne ""} {
  set ports [get_ports $::env(MASK_PORTS)]
  puts "\nmask outputs ($::env(MASK_PORTS), [llength $ports] ports)"
  if {$positions} {
    set xs {}
    set layer_counts {}
    set edges {}
    lassign [box_microns [$block getDieArea]] die_left die_bottom die_right die_top
    foreach name [names $ports] {
      set bterm [$block findBTerm $name]
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr layer_counts [[$box getTechLayer] getName]
          set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
          set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
          lappend xs $x
          dict incr edges [expr {abs($y - $die_bottom) < 1 ? "south" : (abs($y - $die_top) < 1 ? "north" : "other")}]
        }
      }
    }
    set xs [lsort -real $xs]
    set gaps {}
    for {set i 1} {$i < [llength $xs]} {incr i} {
      lappend gaps [expr {[lindex $xs $i] - [lindex $xs $i-1]}]
    }
    set sorted_gaps [lsort -real $gaps]
    puts [format "  pins from x %.2f to %.2f um (%.1f um), edges %s, layers %s" [lindex $xs 0] [lindex $xs end] \
      [expr {[lindex $xs end] - [lindex $xs 0]}] $edges $layer_counts]
    puts [format "  pitch: least %.2f um, median %.2f um, largest %.2f um" [lindex $sorted_gaps 0] \
      [lindex $sorted_gaps [expr {[llength $sorted_gaps] / 2}]] [lindex $sorted_gaps end]]
  }

  # Launching register of each port, by its worst path
  set mean [mean_register_arrival]
  set offsets {}
  set slacks {}
  foreach name [names $ports] {
    lassign [worst_path -to [get_ports [literal $name]]] slack start
    lappend slacks [list $slack $name $start]
    set launch [pin_instance $start]
    if {$launch eq "" || [[[$block findInst $launch] getMaster] isBlock]} {
      continue
    }
    set clock_pins [get_pins -quiet -of_objects [get_cells [literal $launch]] -filter "is_clock == 1"]
    if {[llength $clock_pins] > 0} {
      lappend offsets [list [expr {[register_arrival [lindex $clock_pins 0]] - $mean}] $launch]
    }
  }
  set slacks [lsort -real -index 0 $slacks]
  lassign [lindex $slacks 0] worst_slack worst_port worst_start
  puts [format "  %s slack: worst %.3f ns at %s from %s, best %.3f ns" $check $worst_slack $worst_port $worst_start \
    [lindex $slacks end 0]]
  if {[llength $offsets] > 0} {
    set offsets [lsort -real -index 0 $offsets]
    set spread [expr {max(abs([lindex $offsets 0 0]), abs([lindex $offsets end 0]))}]
    puts [format "  launching registers' clock against the mean of all registers (%.3f ns): %+.3f to %+.3f ns, largest %.3f ns against %.3f ns" \
      $mean [lindex $offsets 0 0] [lindex $offsets end 0] $spread $::env(PORT_SKEW_LIMIT_NS)]
  } else {
    puts "  the launching registers lie inside the partitions, whose own report gives their skew"
  }
}
