# Release 1.1 on release 1.0.1's routed top: no pattern in test mode. Test mode enters the
# sequencer's stop request and its accept term (with the refusal beside it), and the
# test-mode synchronizer is cleared by the TAP's reset. Every start cell stays in place.

source flow/setup.tcl
source flow/fmt_top_eco.tcl
set ::clock_tree_built 1
source flow/timing.tcl

set_routing_layers -signal $design(signal_layers)
foreach {layers adjustment} $groute(adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Queries on the netlist. Names are matched without the escapes of their brackets.

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc single_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "func_eco: $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc has_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "func_eco: [$inst getName] drives no net"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[string match {sg13g2_*df*} [$master getName]] || [string match {sg13g2_*dl[hl]*} [$master getName]]
    || [string match {sg13g2_*lgcp*} [$master getName]]}]
}

proc is_buffer {inst} {
  return [expr {[string match {sg13g2_buf_*} [master_of $inst]] || [string match {sg13g2_dlygate*} [master_of $inst]]}]
}

proc is_inverter {inst} {
  return [string match {sg13g2_inv_*} [master_of $inst]]
}

proc sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Copies of a signal through buffers and inverters: {net inverted} pairs
proc copies {net {inverted 0}} {
  set found [list [list $net $inverted]]
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[copies [output_net $inst] $inverted]
    } elseif {[is_inverter $inst]} {
      lappend found {*}[copies [output_net $inst] [expr {!$inverted}]]
    }
  }
  return $found
}

# Registers and blocks that a pin's logic reaches within a number of gates
proc cone {iterm depth} {
  array unset ::cone_seen
  set registers {}
  set inst [$iterm getInst]
  if {[is_endpoint $inst]} {
    return [list [plain_name $inst]]
  }
  set front [list [output_net $inst]]
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      foreach pin [sinks $net] {
        set sink [$pin getInst]
        if {[info exists ::cone_seen([$sink getName])]} {
          continue
        }
        set ::cone_seen([$sink getName]) 1
        if {[is_endpoint $sink]} {
          lappend registers [plain_name $sink]
        } elseif {[has_output $sink]} {
          lappend next [output_net $sink]
        }
      }
    }
    set front $next
  }
  return [lsort -unique $registers]
}

proc all_match {names patterns} {
  if {[llength $names] == 0} {
    return 0
  }
  foreach name $names {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      return 0
    }
  }
  return 1
}

proc any_match {names patterns} {
  foreach name $names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

# The logic pins of a signal (through its buffers and inverters) whose cone lies wholly
# inside the given registers. A pin whose cone also reaches other registers is shared
# logic that a new gate at the pin would change beyond the sequencer, so it stops the ECO.
proc pins_into {net patterns} {
  set found {}
  foreach copy [copies $net] {
    lassign $copy copy_net inverted
    foreach iterm [sinks $copy_net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_inverter $inst] || [is_endpoint $inst] || ![has_output $inst]} {
        continue
      }
      set registers [cone $iterm $::func_eco(cone_depth)]
      if {[all_match $registers $patterns]} {
        lappend found [list $iterm $copy_net $inverted]
      } elseif {[any_match $registers $patterns]} {
        error "func_eco: [pin_name $iterm] feeds both [join $patterns] and other registers"
      }
    }
  }
  return $found
}

proc only_one {found what} {
  if {[llength $found] != 1} {
    error "func_eco: [llength $found] pins found for $what, one expected"
  }
  return [lindex $found 0]
}

# Free sites: runs of fillers by row, taken from the start of a run

proc filler_runs {} {
  set rows [dict create]
  foreach inst [$::block getInsts] {
    if {[master_of $inst] in $::func_eco(fill_cells)} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  return $rows
}

proc free_site {near master} {
  set box [$near getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [$box yMin]
  set window [expr {round($::func_eco(window) * $::dbu)}]
  set width [$master getWidth]
  set best {}
  dict for {row fillers} $::fill_rows {
    if {abs($row - $center_y) > $window} {
      continue
    }
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      if {[llength $run] > 0 && [lindex $run end 1] != [lindex $filler 0]} {
        set run {}
      }
      lappend run $filler
      if {[lindex $run end 1] - [lindex $run 0 0] >= $width} {
        set x [lindex $run 0 0]
        set distance [expr {abs($x - $center_x) + abs($row - $center_y)}]
        if {$distance <= $window && ($best eq {} || $distance < [lindex $best 0])} {
          set best [list $distance $x $row $run]
        }
        set run [lrange $run 1 end]
      }
    }
  }
  if {$best eq {}} {
    error "func_eco: no free site for [$master getName] within $::func_eco(window) um of [$near getName]"
  }
  lassign $best distance x row run
  set orient [[lindex $run 0 2] getOrient]
  foreach filler $run {
    if {[lindex $filler 0] < $x + $width} {
      set fillers [dict get $::fill_rows $row]
      dict set ::fill_rows $row [lsearch -all -inline -not -exact $fillers $filler]
      odb::dbInst_destroy [lindex $filler 2]
      incr ::fillers_removed
    }
  }
  return [list $x $row $orient]
}

# New gate beside a pin: the pin moves to the gate's output, and the gate takes the
# signal and test mode

proc add_gate {name pin source inverted} {
  set master_name [expr {$inverted ? $::func_eco(nor_cell) : $::func_eco(or_cell)}]
  set master [$::db findMaster $master_name]
  set gate [odb::dbInst_create $::block $master $name]
  lassign [free_site [$pin getInst] $master] x y orient
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus LOCKED

  set old_net [$pin getNet]
  set net [odb::dbNet_create $::block ${name}_out]
  $pin disconnect
  $pin connect $net
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $::test_mode
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend ::touched $old_net $source $net
  puts [format "func_eco: %s %s at (%.2f, %.2f) drives %s, was %s" $name $master_name \
    [microns $x] [microns $y] [pin_name $pin] [$old_net getName]]
  return $gate
}

# Start cells stay where they are
set start_cells 0
foreach inst [$block getInsts] {
  if {[master_of $inst] ni $func_eco(fill_cells)} {
    $inst setPlacementStatus LOCKED
    incr start_cells
  }
}
puts "func_eco: $start_cells start cells locked"

set db [ord::get_db]
set test_mode [output_net [single_inst $func_eco(test_mode)]]
set tap_reset [output_net [single_inst $func_eco(tap_reset)]]
set stop [output_net [single_inst $func_eco(stop)]]
set bist_active [output_net [single_inst $func_eco(bist_active)]]

# The pins: STOP into the run state, BIST into the accept term, and BIST into the refusal
lassign [only_one [pins_into $stop [list $func_eco(sequencer)]] "STOP in the sequencer"] stop_pin stop_net stop_inverted
set accept_pins [pins_into $bist_active [list $func_eco(sequencer)]]
lassign [only_one $accept_pins "BIST in the accept term"] accept_pin accept_net accept_inverted
lassign [only_one [pins_into $bist_active $func_eco(refusal)] "BIST in the refusal"] refusal_pin refusal_net refusal_inverted

global_route -start_incremental

# An inverted copy gets a NOR of the signal itself, a plain copy an OR of that copy
set touched [list $test_mode]
set fill_rows [filler_runs]
set fillers_removed 0
add_gate eco_stop_request $stop_pin [expr {$stop_inverted ? $stop : $stop_net}] $stop_inverted
add_gate eco_start_hold $accept_pin [expr {$accept_inverted ? $bist_active : $accept_net}] $accept_inverted
add_gate eco_start_refused $refusal_pin [expr {$refusal_inverted ? $bist_active : $refusal_net}] $refusal_inverted

# The synchronizer's clears
foreach inst [$block getInsts] {
  if {[string match $func_eco(sync_registers) [plain_name $inst]] && [is_endpoint $inst]} {
    set clear [$inst findITerm RESET_B]
    lappend touched [$clear getNet]
    $clear disconnect
    $clear connect $tap_reset
    puts "func_eco: [pin_name $clear] now on [$tap_reset getName]"
  }
}
lappend touched $tap_reset

# Touched nets lose their wires and are routed again
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "func_eco: [llength $touched] nets to route: [join [lmap net $touched {$net getName}] {, }]"
puts "func_eco: $fillers_removed fillers removed for the new gates"

global_route -end_incremental
detailed_route -output_drc $results/logs/12_eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
filler_placement -prefix $func_eco(fill_prefix) $func_eco(fill_cells)
global_connect
check_placement -verbose
puts "func_eco: [check_antennas -report_file $results/logs/12_eco_antenna.rpt] antenna violations"
puts "func_eco: [check_wiring] wiring faults"

save_stage
write_verilog -remove_cells $route(netlist_skip) $results/final.v

extract_parasitics -ext_model_file $platform_dir/$route(rcx_rules)
write_spef $results/final.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $results/final.spef
}
report_insertion $results/logs/12_eco_insertion.rpt
report_placed_timing 12_eco extracted
