# pin placement: ports by edge, between die corners and macro halos

source flow/setup.tcl

# halo boxes of the placed macros, by instance
foreach blockage [$block getBlockages] {
  set inst [$blockage getInstance]
  if {$inst ne "NULL"} {
    set halo([$inst getName]) [box_microns [$blockage getBBox]]
  }
}
foreach entry $macros(place) {
  lassign $entry role pattern
  foreach name [array names halo] {
    if {[regexp "^($pattern)\$" [string map {\\ {}} $name]]} {
      set role_halo($role) $halo($name)
    }
  }
}

set die_box [box_microns [$block getDieArea]]


# Ends of a stretch: a die corner, or the near side of a macro's halo
proc stretch_end {edge limit side} {
  lassign $::die_box left bottom right top
  switch $limit {
    west { return $left }
    east { return $right }
    south { return $bottom }
    north { return $top }
  }
  lassign $::role_halo($limit) halo_left halo_bottom halo_right halo_top
  if {$edge in {top bottom}} {
    return [expr {$side eq "low" ? $halo_right : $halo_left}]
  }
  return [expr {$side eq "low" ? $halo_top : $halo_bottom}]
}

# A layout that must drop into a released one's place takes every signal pin from it
if {[info exists pins(released)]} {
  source $pins(released)
} else {
  # ports by stretch of edge
  foreach entry $pins(place) {
    lassign $entry edge ports from to
    set low [stretch_end $edge $from low]
    set high [stretch_end $edge $to high]
    set port_list [get_ports $ports]
    puts [format "pins: %d ports on %s from %.2f to %.2f" [llength $port_list] $edge $low $high]
    set_io_pin_constraint -region $edge:$low-$high -pin_names $port_list
  }

  # Ports that meet a block's pin take the same x and layer on the die edge below it.
  if {[info exists pins(at_block_pins)]} {
    set die_bottom [lindex $die_box 1]
    foreach port [get_ports $pins(at_block_pins)] {
      set name [get_full_name $port]
      set net [[$block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set mpin [lindex [[$iterm getMTerm] getMPins] 0]
          set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
          set x [microns [lindex [$iterm getAvgXY] 1]]
          place_pin -pin_name $name -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
        }
      }
    }
  }

  place_pins -hor_layers $pins(hor_layers) -ver_layers $pins(ver_layers) \
    -corner_avoidance $pins(corner_avoidance)
}

save_stage
