# power grid: rails, top stripes with the supply pins, macro grids over SRAMs and partitions

source flow/setup.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid(pins)
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
foreach stripe $grid(core_stripes) {
  lassign $stripe layer width pitch offset pairs spacing
  if {$offset ne "channels"} {
    set count {}
    if {$pairs ne ""} {
      set count [list -number_of_straps $pairs]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset {*}$count
    continue
  }

  # Pairs in every channel of the partition row: the pitch divides the row's pitch, and
  # each pair's centre lies at its shift from the first channel's centre. Pieces over the
  # partitions are dropped. The generator's offset is the first stripe's centre line.
  set extents {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $design(blocks)} {
      lappend extents [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  lassign [lsort -integer -index 0 $extents] first second
  set row_pitch [expr {([lindex $second 0] - [lindex $first 0]) / double($dbu)}]
  set channel_centre [expr {([lindex $first 1] + [lindex $second 0]) / 2.0 / $dbu}]
  set pitch [expr {round(100.0 * $row_pitch / round($row_pitch / $pitch)) / 100.0}]
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  foreach shift $pairs {
    set offset [expr {round(100.0 * fmod($channel_centre + $shift - $width / 2.0 - $spacing / 2.0 - $core_left, $pitch)) / 100.0}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
foreach pair $grid(core_connects) {
  add_pdn_connect -grid core -layers $pair
}

# SRAMs: Metal5 stripes across their Metal4 supply pins
foreach master $design(srams) {
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE
  foreach stripe $grid(sram_stripes) {
    lassign $stripe layer width pitch offset
    add_pdn_stripe -grid $master -layer $layer -width $width -pitch $pitch -offset $offset
  }
  foreach pair $grid(sram_connects) {
    add_pdn_connect -grid $master -layers $pair
  }
}

# partitions: their TopMetal1 pins joined from above, with no wires of our own
foreach master $design(blocks) {
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE
  foreach pair $grid(block_connects) {
    add_pdn_connect -grid $master -layers $pair
  }
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Regions kept free of cells, where the GDS gets Activ fill in place of filler cells
foreach region $grid(cell_free) {
  lassign $region x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  puts "grid: no cells in ($x1, $y1) to ($x2, $y2) um"
}

# Supply taps: on the northmost and southmost wide stripe of each rail, at fractions of
# the die's width, written for sign-off's power.sources
if {[info exists grid(taps)]} {
  lassign $grid(taps) tap_layer fractions
  set die [$block getDieArea]
  set sources [open $results/power_sources.toml w]
  foreach net_name {VDD VSS} {
    set stripes {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $tap_layer} {
          lappend stripes [list [$box dy] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    set widest [lindex [lsort -integer -decreasing -index 0 $stripes] 0 0]
    set centres {}
    foreach stripe $stripes {
      if {[lindex $stripe 0] == $widest} {
        lappend centres [lindex $stripe 1]
      }
    }
    set centres [lsort -integer -unique $centres]
    set points {}
    foreach y [list [lindex $centres end] [lindex $centres 0]] {
      foreach fraction $fractions {
        set x [expr {[$die xMin] + $fraction * [$die dx]}]
        lappend points [format {["%s", %.3f, %.3f]} $tap_layer [expr {$x / $dbu}] [expr {$y / double($dbu)}]]
      }
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
    puts "grid: $net_name taps [join $points {, }]"
  }
  close $sources
}

save_stage
