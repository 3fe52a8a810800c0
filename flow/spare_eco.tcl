# Release 2.1 on the spare base's routed top: an AXI reset clears STICKY. The freeze flag's
# flop can only be cleared, so it stores the flag's complement from here on: a spare
# inverter goes between the next state and D, and the loads that read the flag through an
# inverter move to the flop's output. The scan path keeps the stored value. No cell is
# added, removed or moved.

source flow/setup.tcl
source $::env(SETTINGS_DIR)/fmt_top_eco.tcl
set ::clock_tree_built 1
source flow/timing.tcl

set_routing_layers -signal $design(signal_layers)
foreach {layers adjustment} $groute(adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}

set eco_tag spare_eco
source flow/eco_queries.tcl
source $::env(PNR_HOOKS)

# Start cells stay where they are
set start_cells 0
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
  incr start_cells
}
puts "spare_eco: $start_cells start cells locked"

set flag [single_inst $func_eco(frozen)]
set stored [output_net $flag]
set next_pin [$flag findITerm D]
set next_net [$next_pin getNet]
puts "spare_eco: flag [$flag getName] ([master_of $flag]) stores [$stored getName], next state [$next_net getName]"

global_route -start_incremental

# Loads of the flag: the scan path takes the stored value through buffers, and the logic
# reads the flag through inverters, whose loads now take the stored value itself
set touched [list $stored $next_net]
set moved {}
set freed {}
foreach copy [copies $stored] {
  lassign $copy net inverted
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq $func_eco(scan_pin) && !$inverted} {
      puts "spare_eco: scan path [pin_name $iterm] keeps the stored value"
      continue
    }
    if {!$inverted} {
      error "spare_eco: [pin_name $iterm] reads the flag plain; the patch has no spare for it"
    }
    if {$net ni $touched} {
      lappend touched $net
    }
    $iterm disconnect
    $iterm connect $stored
    lappend moved [pin_name $iterm]
    puts "spare_eco: [pin_name $iterm] moves from [$net getName] to [$stored getName]"
  }
}

# Inverters left without loads lose their output net
foreach copy [copies $stored] {
  lassign $copy net inverted
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$net ne $stored && [llength [sinks $net]] == 0 && $driver ne {}} {
    puts "spare_eco: [pin_name $driver] drives nothing now, and its net [$net getName] goes"
    $driver disconnect
    set touched [lsearch -all -inline -not -exact $touched $net]
    lappend freed [$net getName]
    odb::dbNet_destroy $net
  }
}

# The nearest free spare inverter
set flag_x [lindex [$flag getLocation] 0]
set flag_y [lindex [$flag getLocation] 1]
set spare {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [master_of $inst] ne $func_eco(inverter)} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  if {$input_net eq "NULL" || ![string match spare_*_low* [$input_net getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
  if {$spare eq {} || $distance < $spare_distance} {
    set spare $inst
    set spare_distance $distance
  }
}
if {$spare eq {}} {
  error "spare_eco: no free $func_eco(inverter) among the spares"
}
set tie_net [[$spare findITerm A] getNet]
puts [format "spare_eco: spare %s, %.1f um from the flag, leaves tie net %s" [$spare getName] \
  [microns $spare_distance] [$tie_net getName]]

# The spare between the next state and D. The tie net gives up the pin it held.
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
[$spare findITerm A] disconnect
$tie_net setDoNotTouch 1
[$spare findITerm A] connect $next_net
set inverted_next [odb::dbNet_create $block $func_eco(next_net)]
$next_pin disconnect
$next_pin connect $inverted_next
[$spare findITerm Y] connect $inverted_next
lappend touched $tie_net $inverted_next

# Touched nets lose their wires and are routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "spare_eco: [llength $touched] nets to route: [join [lmap net $touched {$net getName}] {, }]"
puts "spare_eco: [llength $freed] nets removed: [join $freed {, }]"

global_route -end_incremental
detailed_route -output_drc $results/logs/12_eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
filler_placement -prefix $func_eco(fill_prefix) $func_eco(fill_cells)
global_connect
check_placement -verbose
puts "spare_eco: [check_antennas -report_file $results/logs/12_eco_antenna.rpt] antenna violations"
puts "spare_eco: [count_wiring_faults] wiring faults"

# The spares used and the flops that store the complement of their RTL register
set file [open $results/spares_used.txt w]
puts $file [$spare getName]
close $file
set file [open $results/inverted_registers.txt w]
puts $file [plain_name $flag]
close $file

save_stage
write_verilog -remove_cells $route(netlist_skip) $results/final.v

extract_parasitics -ext_model_file $platform_dir/$route(rcx_rules)
write_spef $results/final.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $results/final.spef
}
report_insertion $results/logs/12_eco_insertion.rpt
report_placed_timing 12_eco extracted
