# scan flop swap: every flop becomes its mux-D scan twin

source flow/setup.tcl

set db [ord::get_db]

# Scan enable: the test-enable net of the instantiated clock gates, which is scan_en
# qualified by test mode
lassign [split $scan(enable_pin) /] gate_pattern enable_pin
set enable_nets {}
foreach inst [$block getInsts] {
  if {[string match $gate_pattern [string map {\\ {}} [$inst getName]]]} {
    set net [[$inst findITerm $enable_pin] getNet]
    if {$net ne "NULL" && [lsearch -exact $enable_nets $net] < 0} {
      lappend enable_nets $net
    }
  }
}
if {[llength $enable_nets] != 1} {
  error "scan: $scan(enable_pin) gives [llength $enable_nets] nets, not one"
}
set enable_net [lindex $enable_nets 0]
puts "scan: enable net [$enable_net getName]"

# Clock gates that synthesis inferred have their test enable tied off; they take the
# scan enable too, so that shift clocks every register.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan(clock_gate)} {
    continue
  }
  set iterm [$inst findITerm $enable_pin]
  set net [$iterm getNet]
  if {$net ne $enable_net} {
    $iterm disconnect
    $iterm connect $enable_net
    incr gates
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
    }
  }
}
puts "scan: $gates clock gates joined to the scan enable"

# The swap is an odb edit ahead of the power grid, because the stock scan replacement
# crashes on this kit once the grid is built. Until the chains are stitched with the
# clock trees, each flop's scan input takes its own output.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan(exclude) {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] ${name}_scan]
  set output_net NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    [$twin findITerm $pin_name] connect $net
    if {$pin_name eq "Q" || ($pin_name eq "Q_N" && $output_net eq "NULL")} {
      set output_net $net
    }
  }
  [$twin findITerm SCE] connect $enable_net
  [$twin findITerm SCD] connect $output_net
  if {[$inst isPlaced]} {
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan: $swapped flops swapped to scan twins, $kept kept as they are"

save_stage
