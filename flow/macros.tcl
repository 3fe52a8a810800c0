# macro placement: SRAMs and partitions pushed into core edges, halos as placement blockages

source flow/setup.tcl

set core [$block getCoreArea]
lassign [box_microns $core] core_left core_bottom core_right core_top

foreach entry $macros(place) {
  lassign $entry role pattern edges orientation gap lift
  if {$lift eq ""} {
    set lift 0
  }

  # one instance per entry; names are matched without their escapes
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp "^($pattern)\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: $role matches [llength $found] instances, not one"
  }
  set inst [lindex $found 0]
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]

  # position on the site and row grid
  lassign $edges vertical horizontal
  switch $vertical {
    north { set y [expr {$core_top - $height - $lift}] }
    south { set y [expr {$core_bottom + $lift}] }
  }
  switch $horizontal {
    east { set x [expr {$core_right - $width}] }
    west { set x $core_left }
    default { set x [expr {[lindex $placed($horizontal) 2] + $gap}] }
  }
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  set placed($role) [box_microns $box]
  puts "macros: $role [$inst getName] $orientation at $placed($role)"

  # The pin side is the one with more signal pins; it gets the wider halo.
  set north_pins 0
  set south_pins 0
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      if {[lindex [$iterm getAvgXY] 2] > $middle} {
        incr north_pins
      } else {
        incr south_pins
      }
    }
  }
  # An optional third halo applies on the side that faces the core edge the macro is
  # pushed to, where a lifted macro leaves rows for cells of its own.
  lassign [dict get $macros(halo) [$master getName]] pin_halo side_halo edge_halo
  lassign $placed($role) left bottom right top
  set halo_left [expr {max($core_left, $left - $side_halo)}]
  set halo_right [expr {min($core_right, $right + $side_halo)}]
  if {$north_pins > $south_pins} {
    set halo_bottom [expr {max($core_bottom, $bottom - $side_halo)}]
    set halo_top [expr {min($core_top, $top + $pin_halo)}]
  } else {
    set halo_bottom [expr {max($core_bottom, $bottom - $pin_halo)}]
    set halo_top [expr {min($core_top, $top + $side_halo)}]
  }
  if {$edge_halo ne "" && $vertical eq "south"} {
    set halo_bottom [expr {max($core_bottom, $bottom - $edge_halo)}]
  }
  if {$edge_halo ne "" && $vertical eq "north"} {
    set halo_top [expr {min($core_top, $top + $edge_halo)}]
  }
  create_blockage -region [list $halo_left $halo_bottom $halo_right $halo_top] -inst [$inst getName]
}

# every macro placed, inside the core and clear of the others
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macros: [$inst getName] has no place in macros(place)"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: [$inst getName] lies outside the core"
    }
    foreach other $macro_boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        error "macros: [$inst getName] overlaps $other_name"
      }
    }
    lappend macro_boxes [list [$inst getName] $box]
  }
}

# Rows end at the widest side halo, so no rail runs under a macro or through a channel.
# Above and below macros they stop at macros(row_halo_y) where that is set, so that a
# lifted macro keeps the rows beneath it.
set row_halo [tcl::mathfunc::max {*}[lmap {master halos} $macros(halo) {lindex $halos 1}]]
set row_halo_y $row_halo
if {[info exists macros(row_halo_y)]} {
  set row_halo_y $macros(row_halo_y)
}
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo_y

save_stage
