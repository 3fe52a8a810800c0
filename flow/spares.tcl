# spare cell islands on the globally placed design

source flow/setup.tcl

set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells whose plain name matches a pattern, with their mean position
proc matching_cells {pattern} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "spares: no cell matches $pattern"
  }
  return $cells
}

proc nearest_cell {cells x y} {
  set best {}
  set best_distance {}
  foreach inst $cells {
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc mean_position {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# Island centres: beside a unit's registers, or on a grid over a group of cells
set centres {}
foreach entry $spares(islands) {
  lassign $entry name pattern
  set cells [matching_cells $pattern]
  set anchor [nearest_cell $cells {*}[mean_position $cells]]
  lappend centres [list $name {*}[$anchor getLocation]]
}
foreach entry $spares(grid) {
  lassign $entry name pattern columns rows
  set cells [matching_cells $pattern]
  set xs [lmap inst $cells {lindex [$inst getLocation] 0}]
  set ys [lmap inst $cells {lindex [$inst getLocation] 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $left}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$left + ($column + 0.5) * $width / $columns}]
      set y [expr {$bottom + ($row + 0.5) * $height / $rows}]
      set anchor [nearest_cell $cells $x $y]
      lappend centres [list ${name}_${column}_${row} {*}[$anchor getLocation]]
    }
  }
}

# Each island's cells in rows of spares(columns), ties first, from its centre outwards
set tie_master [$db findMaster $spares(tie)]
set spare_count 0
set tie_count 0
foreach centre $centres {
  lassign $centre island centre_x centre_y
  set cells {}
  foreach {master_name count} $spares(mix) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells $master
    }
  }

  set inputs 0
  foreach master $cells {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  set ties [expr {($inputs + $spares(tie_fanout) - 1) / $spares(tie_fanout)}]

  set placed {}
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block $tie_master spare_${island}_tie$index]
    set net [odb::dbNet_create $block spare_${island}_low$index]
    [$tie findITerm L_LO] connect $net
    $tie setDoNotTouch 1
    lappend placed $tie
    lappend tie_nets $net
    incr tie_count
  }

  set input_index 0
  set index 0
  foreach master $cells {
    set spare [odb::dbInst_create $block $master [format "spare_%s_%02d" $island $index]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        set net [lindex $tie_nets [expr {[llength $tie_nets] - $ties + $input_index / $spares(tie_fanout)}]]
        [$spare findITerm [$mterm getName]] connect $net
        incr input_index
      }
    }
    $spare setDoNotTouch 1
    lappend placed $spare
    incr index
    incr spare_count
  }
  foreach net [lrange $tie_nets end-[expr {$ties - 1}] end] {
    $net setDoNotTouch 1
  }

  # rows of cells side by side, centred on the anchor
  set row_widths {}
  set x_offset 0
  set row 0
  foreach inst $placed {
    set column_index [expr {[lsearch -exact $placed $inst] % $spares(columns)}]
    if {$column_index == 0 && $inst ne [lindex $placed 0]} {
      incr row
      set x_offset 0
    }
    set row_count [expr {($row + 1) / 2}]
    set y [expr {round($centre_y + ($row % 2 ? -1 : 1) * $row_count * $row_height)}]
    $inst setLocation [expr {round($centre_x) + $x_offset}] $y
    $inst setPlacementStatus PLACED
    set x_offset [expr {$x_offset + [[$inst getMaster] getWidth] + $site_width}]
  }
  puts [format "spares: island %s at (%.1f, %.1f), %d cells and %d ties" $island \
    [microns $centre_x] [microns $centre_y] [llength $cells] $ties]
}
global_connect
puts "spares: $spare_count spare cells and $tie_count tie cells in [llength $centres] islands"

save_stage
