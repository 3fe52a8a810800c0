# Release 1.2 on release 1.1's routed top: STICKY kept through a core reset and a refused
# START. The freeze's next state takes the sequencer's accept term in place of START, and
# an AND of the inverted freeze and the core reset holds the view's load. Every start cell
# stays in place.

source flow/setup.tcl
source flow/fmt_top_eco2.tcl
set ::clock_tree_built 1
source flow/timing.tcl

set_routing_layers -signal $design(signal_layers)
foreach {layers adjustment} $groute(adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}

set eco_tag func_eco2
source flow/eco_queries.tcl
source $::env(PNR_HOOKS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "func_eco2: [$net getName] has no driver"
}

# The first cell ahead of a net that is neither a buffer nor an inverter
proc source_of {net} {
  set inst [driver_of $net]
  while {[is_buffer $inst] || [is_inverter $inst]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  return $inst
}

# Start cells stay where they are
set start_cells 0
foreach inst [$block getInsts] {
  if {[master_of $inst] ni $func_eco(fill_cells)} {
    $inst setPlacementStatus LOCKED
    incr start_cells
  }
}
puts "func_eco2: $start_cells start cells locked"

set db [ord::get_db]
set frozen [single_inst $func_eco(frozen)]
set frozen_net [output_net $frozen]
set start [output_net [single_inst $func_eco(start)]]

# The accept term: the inverted copy of release 1.1's accept cell, one inverter away
set hold_pins [sinks [output_net [single_inst $func_eco(accept_hold)]]]
if {[llength $hold_pins] != 1} {
  error "func_eco2: $func_eco(accept_hold) drives [llength $hold_pins] pins, one expected"
}
set accept_cell [[lindex $hold_pins 0] getInst]
if {![string match $func_eco(accept_cells) [master_of $accept_cell]]} {
  error "func_eco2: the accept cell [$accept_cell getName] is a [master_of $accept_cell]"
}
set not_accept [output_net $accept_cell]
set accept {}
foreach iterm [sinks $not_accept] {
  if {[is_inverter [$iterm getInst]]} {
    set accept [output_net [$iterm getInst]]
    break
  }
}
if {$accept eq {}} {
  error "func_eco2: no inverter on [$not_accept getName]"
}
puts "func_eco2: accept term [$accept getName] (inverse [$not_accept getName] from [$accept_cell getName])"

# START into the freeze's next state, and the inverted freeze into the view's load
lassign [only_one [pins_into $start [list $func_eco(frozen)]] "START in the freeze"] release_pin release_net release_inverted
if {$release_inverted} {
  error "func_eco2: START reaches the freeze inverted; the patch expects a plain copy"
}
lassign [only_one [pins_into $frozen_net [list $func_eco(view)]] "the freeze in the view's load"] load_pin load_net load_inverted
if {!$load_inverted} {
  error "func_eco2: the freeze reaches the view's load plain; the patch expects an inverted copy"
}

# The core reset as the freeze's next state reads it
set next_state [$release_pin getInst]
set core_reset {}
foreach iterm [$next_state getITerms] {
  set net [$iterm getNet]
  if {[$iterm isOutputSignal] || $net eq "NULL" || $net eq $release_net || $net eq $load_net
      || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[string match $func_eco(core_reset) [plain_name [source_of $net]]]} {
    set core_reset $net
  }
}
if {$core_reset eq {}} {
  error "func_eco2: no copy of the core reset on [$next_state getName]"
}
puts "func_eco2: core reset copy [$core_reset getName] from [[source_of $core_reset] getName]"

global_route -start_incremental

# Release on the accept term
$release_pin disconnect
$release_pin connect $accept
puts "func_eco2: [pin_name $release_pin] now on [$accept getName], was [$release_net getName]"

# The view's load held by the core reset
set fill_rows [filler_runs]
set fillers_removed 0
set master [$db findMaster $func_eco(and_cell)]
set gate [odb::dbInst_create $block $master eco_sticky_load]
lassign [free_site [$load_pin getInst] $master] x y orient
$gate setOrient $orient
$gate setLocation $x $y
$gate setPlacementStatus LOCKED
set gate_net [odb::dbNet_create $block eco_sticky_load_out]
$load_pin disconnect
$load_pin connect $gate_net
[$gate findITerm A] connect $load_net
[$gate findITerm B] connect $core_reset
[$gate findITerm X] connect $gate_net
puts [format "func_eco2: eco_sticky_load %s at (%.2f, %.2f) drives %s, was %s" $func_eco(and_cell) \
  [microns $x] [microns $y] [pin_name $load_pin] [$load_net getName]]
puts "func_eco2: $fillers_removed fillers removed for the new gate"

# Touched nets lose their wires and are routed again
set touched [lsort -unique [list $release_net $accept $load_net $core_reset $gate_net]]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "func_eco2: [llength $touched] nets to route: [join [lmap net $touched {$net getName}] {, }]"

global_route -end_incremental
detailed_route -output_drc $results/logs/13_eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
filler_placement -prefix $func_eco(fill_prefix) $func_eco(fill_cells)
global_connect
check_placement -verbose
puts "func_eco2: [check_antennas -report_file $results/logs/13_eco_antenna.rpt] antenna violations"
puts "func_eco2: [count_wiring_faults] wiring faults"

save_stage
write_verilog -remove_cells $route(netlist_skip) $results/final.v

extract_parasitics -ext_model_file $platform_dir/$route(rcx_rules)
write_spef $results/final.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $results/final.spef
}
report_insertion $results/logs/13_eco_insertion.rpt
report_placed_timing 13_eco extracted
