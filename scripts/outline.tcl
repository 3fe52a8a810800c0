# Extents of a level's shapes against its outline, from the database: supply wires and
# their vias per layer, pins per layer, signal wires (by net, over all layers) and placed
# instances. Sourced by the floorplan and outline checks.

proc outline_extend {name xmin ymin xmax ymax} {
  upvar extents extents
  if {![dict exists $extents $name]} {
    dict set extents $name [list $xmin $ymin $xmax $ymax]
    return
  }
  lassign [dict get $extents $name] x0 y0 x1 y1
  dict set extents $name [list [expr {min($x0, $xmin)}] [expr {min($y0, $ymin)}] \
    [expr {max($x1, $xmax)}] [expr {max($y1, $ymax)}]]
}

# Returns a dict: name -> {xmin ymin xmax ymax} in database units, where a name is a
# layer, 'signal wires' or 'instances'
proc outline_extents {block} {
  set extents [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          outline_extend [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach cut [$via getBoxes] {
          outline_extend [[$cut getTechLayer] getName] [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] \
            [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      if {$box ne "NULL" && [$box xMax] >= [$box xMin]} {
        outline_extend "signal wires" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        outline_extend [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      outline_extend instances [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $extents
}

# One line per name: extents in um and whether they lie inside the die. Returns the
# names that reach past it.
proc outline_report {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outside {}
  dict for {name box} [outline_extents $block] {
    lassign $box x0 y0 x1 y1
    set inside [expr {$x0 >= [$die xMin] && $y0 >= [$die yMin] && $x1 <= [$die xMax] && $y1 <= [$die yMax]}]
    puts [format "outline: %-12s x %9.3f to %9.3f, y %9.3f to %9.3f um, %s" $name \
      [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {$inside ? "inside" : "PAST THE OUTLINE"}]]
    if {!$inside} {
      lappend outside $name
    }
  }
  return $outside
}
