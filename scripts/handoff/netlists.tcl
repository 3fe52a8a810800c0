# Final netlists of a routed level: the logic alone, and with every physical cell and the
# supply connections

source flow/setup.tcl

# Physical cells by their LEF class: fill and decap (spacer), taps, end caps, antenna diodes
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_(SPACER|WELLTAP|ANTENNACELL)|ENDCAP.*)$} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)

set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} {
    dict incr counts $master
  }
}
puts "netlists: $level, [llength [$block getInsts]] instances, of them physical only: [join [lmap {master count} [lsort -stride 2 $counts] {list $master $count}] {, }]"
