# Flat design, with the partition's netlist under every partition instance of the top

source flow/kit.tcl
set corner $::env(CORNER)
set partitions $::env(PARTITIONS)

# Parasitics are left out only where a check names none
set inputs {TOP_NETLIST PART_NETLIST}
set with_parasitics [info exists ::env(TOP_SPEF)]
if {$with_parasitics} {
  lappend inputs TOP_SPEF PART_SPEF
}
foreach input $inputs {
  if {![info exists ::env($input)] || ![file readable $::env($input)]} {
    error "owncheck: $input [expr {[info exists ::env($input)] ? $::env($input) : {}}] is missing"
  }
}

# Libraries of both levels at one corner
read_liberty $cell_libs($corner)
set sram_masters {}
foreach level {fmt_part fmt_top} {
  source $::env(SETTINGS_DIR)/$level.tcl
  foreach master $design(srams) {
    read_liberty $platform_dir/lib/${master}_$sram_corners($corner).lib
    lappend sram_masters $master
  }
}

read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fmt_top

# The top's parasitics, then one copy of the partition's under each instance
if {$with_parasitics} {
  read_spef $::env(TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(PART_SPEF)
  }

  # A parasitics file of another netlist leaves thousands of drivers bare. A few bare
  # nets are tolerated, because the extractor skips nets without wires (input ports
  # whose buffer's pin meets the port's; the top of release 1.0.1 has 10 of them).
  # Outputs on no net at all (the spare cells' outputs, a gate that an ECO left without
  # loads) have nothing to extract and are counted apart.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "owncheck: no parasitic annotation report"
  }
  set bare {}
  set open 0
  foreach line [regexp -all -inline -line {^ \S+$} $annotation] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : "port"}]
    if {$net eq "" || $net eq "NULL"} {
      incr open
    } else {
      lappend bare $name
    }
  }
  if {[llength $bare] + $open != $listed} {
    error "owncheck: the annotation report lists $listed drivers but names [expr {[llength $bare] + $open}]"
  }
  puts "owncheck: [llength $bare] drivers without parasitics, at most 50 tolerated ($open outputs on no net left out)"
  if {[llength $bare] > 50} {
    error "owncheck: [llength $bare] drivers have no parasitics, for example [lrange $bare 0 4]"
  }
}

# A flat run must see every partition as its netlist, never as a timing view
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell is_hierarchical] != 1} {
    error "owncheck: $instance is not linked to the partition's netlist"
  }
}

# The driver of a pin's net, found across the partition boundary
proc flat_driver {pin} {
  set iterator [$pin connected_pin_iterator]
  set driver ""
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_top_level_port] || ([$other is_leaf] && [$other is_driver])} {
      set driver $other
      break
    }
  }
  $iterator finish
  return $driver
}
