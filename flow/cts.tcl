# clock tree, then timing and hold repair against the propagated clocks

source flow/setup.tcl

# The test modes join after the tree. Were their scenes there when the functional
# constraints are read again, the mean clock arrival would count the AXI registers, which
# are on clk_core only in test mode, and a functional port budget could refer to one.
set functional_only 1
source flow/timing.tcl

estimate_parasitics -placement

# tree
# Clusters of 8 keep every stage within the kit's fanout limit. Where the tree builder
# takes a skew bound (its option is named by the tool layer), the bound keeps it from
# trading skew for slack on the data paths.
set skew_bound {}
if {[info exists ::env(CTS_SKEW_OPTION)] && $::env(CTS_SKEW_OPTION) ne ""} {
  set skew_bound [list $::env(CTS_SKEW_OPTION) $cts(skew_bound)]
}
clock_tree_synthesis -sink_clustering_size $cts(cluster_size) -distance_between_buffers $cts(buffer_distance) \
  -apply_ndr none {*}$skew_bound {*}$cts(options)

# Clocks of a few registers may be left without a tree; they get one buffer.
foreach net_name $cts(small_clock_nets) {
  foreach net [get_nets -quiet $net_name] {
    insert_buffer -buffer_cell $cts(tap_buffer) -net $net -buffer_name [get_full_name $net]_root \
      -net_name [get_full_name $net]_tree
  }
}

# port budgets follow the tree
set ::clock_tree_built 1
set functional_only 0
read_modes
estimate_parasitics -placement

# Taps: a sink is moved up its own branch to the tree net whose driver arrives nearest
# before the given time ("mean" for the mean of the level's registers, "mean-0.4" for
# 0.4 ns before it), with no change of polarity and never past a clock gate. The divider
# heads the AXI branch, so it is tapped early and the AXI registers arrive with the core
# registers. A port register that the tree left late is brought back to the mean. Each
# group of moved sinks gets a buffer of its own beside them, to keep the slew of the
# upstream net.
proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    if {![[[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc tap_net {iterm target} {
  set net [$iterm getNet]
  set inverted 0
  set best {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set arrival [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    if {!$inverted && $arrival ne "" && $arrival <= $target && ($best eq "" || $arrival > [lindex $best 1])} {
      set best [list $net $arrival]
    }
    set master [[$inst getMaster] getName]
    if {$master eq $::scan(clock_gate) || [[$inst getMaster] isBlock]} {
      break
    }
    if {[string match *inv* $master]} {
      set inverted [expr {!$inverted}]
    }
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return $best
}

set tapped 0
foreach entry $cts(taps) {
  lassign $entry pattern target
  if {[regexp {^mean(.*)$} $target -> offset]} {
    set target [expr {[register_mean $cts(block_clock)] + ($offset eq "" ? 0.0 : $offset)}]
  }

  # The flop's cell name carries the kind that synthesis gave it, so it is found by pattern.
  set tap_pins [get_pins -quiet $pattern]
  if {[llength $tap_pins] != 1} {
    error "cts: the tap pattern $pattern matches [llength $tap_pins] pins"
  }
  set pin_name [get_full_name $tap_pins]
  set iterm [$block findITerm $pin_name]
  set best [tap_net $iterm $target]
  if {$best eq ""} {
    error "cts: no tap before $target ns above $pin_name"
  }
  lassign $best tap arrival

  # the sink, and the lockup latch that a flop's output feeds
  set sinks [list $iterm]
  set output [[$iterm getInst] findITerm Q]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq $stitch(lockup)} {
        lappend sinks [[$load getInst] findITerm GATE_N]
      }
    }
  }
  set sink_pins {}
  foreach sink $sinks {
    $sink disconnect
    $sink connect $tap
    lappend sink_pins [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
  }
  incr tapped
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cts(tap_buffer) -load_pins $sink_pins -location [list [microns $x] [microns $y]] \
    -buffer_name clock_tap_$tapped -net_name clock_tap_$tapped
  estimate_parasitics -placement
  puts [format "cts: %s and %d more tapped at %s (%.3f ns), now %.3f ns against %.3f ns" $pin_name \
    [expr {[llength $sinks] - 1}] [$tap getName] $arrival [get_property [get_pins $pin_name] arrival_max_rise] $target]
}

# Blocks: each block's clock pin gets buffers until the registers inside it, at the
# block's own latency from its timing view, arrive with the mean of the level's own, plus
# an offset for what routing adds to the level's tree beyond the block's.
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# A block's clock latency: the first entry of its view's max_clock_tree_path table
proc block_latency {liberty} {
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([0-9.]+)} $text -> latency]} {
    error "cts: no clock latency in $liberty"
  }
  return $latency
}

if {[llength $design(blocks)] > 0} {
  set mean [register_mean $cts(block_clock)]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni $design(blocks)} {
      continue
    }
    set latency [block_latency $::env(BLOCKS_DIR)/[$master getName]/[$master getName]_slow.lib]
    set pin [$inst getName]/$cts(block_clock_pin)
    lassign [[$inst findITerm $cts(block_clock_pin)] getAvgXY] found x y
    set added 0
    set target [expr {$mean + $cts(block_trim_offset)}]
    while {[clock_arrival $pin] + $latency < $target - $cts(block_trim_tolerance) && $added < $cts(block_trim_limit)} {
      incr added
      insert_buffer -buffer_cell $cts(block_trim_buffer) -load_pins [get_pins $pin] \
        -location [list [microns $x] [expr {[microns $y] + 5.0 * $added}]] \
        -buffer_name [$inst getName]_clock_trim -net_name [$inst getName]_clock_trim
      estimate_parasitics -placement
    }
    puts [format "cts: %s clock pin at %.3f ns with %d trim buffers, inside %.3f ns, level mean %.3f ns" \
      [$inst getName] [clock_arrival $pin] $added [expr {[clock_arrival $pin] + $latency}] $mean]
  }
}

report_clock_skew > $results/logs/8_cts_skew.rpt
report_insertion $results/logs/8_cts_insertion.rpt

repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)

detailed_placement -max_displacement $dplace(max_displacement)
check_placement -verbose

report_placed_timing 8_cts

save_stage
