# Outline, pin windows, supply pins and taps, keep-outs and scan chains of a routed level,
# as reStructuredText parts for the integration notes. Each part lies between comment
# lines ".. NAME start" and ".. NAME end", which the notes include by name.

source flow/setup.tcl

set out [open $::env(FACTS) w]
lassign [box_microns [$block getDieArea]] die_left die_bottom die_right die_top

proc part {name lines} {
  puts $::out ".. $::level $name start\n"
  puts $::out [join $lines "\n"]
  puts $::out "\n.. $::level $name end\n"
}

# A table in the simple form, columns as wide as their widest entry
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  lappend lines [string trimright [join [lmap width $widths cell $header {format %-${width}s $cell}] " "]]
  lappend lines $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-${width}s $cell}] " "]]
  }
  lappend lines $rule
  return $lines
}

proc um {value} {
  return [format %.2f $value]
}

proc edge_of {x y} {
  if {abs($y - $::die_bottom) < 1.0} { return south }
  if {abs($y - $::die_top) < 1.0} { return north }
  if {abs($x - $::die_left) < 1.0} { return west }
  if {abs($x - $::die_right) < 1.0} { return east }
  return inside
}

# Pin centre, edge and layer of each port
set port_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set port_pins [$bterm getName] [list $x $y [edge_of $x $y] [[$box getTechLayer] getName]]
  }
}

# Outline and macros
set rows [list [list $level "[um [expr {$die_right - $die_left}]] x [um [expr {$die_top - $die_bottom}]]" \
  "[um $die_left], [um $die_bottom]" "[um $die_right], [um $die_top]" "outline"]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_microns [$inst getBBox]] left bottom right top
    lappend rows [list [string map {\\ {}} [$inst getName]] "[um [expr {$right - $left}]] x [um [expr {$top - $bottom}]]" \
      "[um $left], [um $bottom]" "[um $right], [um $top]" "[[$inst getMaster] getName] [$inst getOrient]"]
  }
}
part outline [table {instance "size (um)" "lower left" "upper right" "cell"} $rows]

# Pin windows: each group of ports, with its edge, layers, span and least pitch
set rows {}
# A group is a name pattern and optionally an instance under whose width its pins lie.
foreach group $::env(PIN_GROUPS) {
  lassign $group pattern under
  set label "``$pattern``[expr {$under eq "" ? "" : " under ``$under``"}]"
  set span {}
  if {$under ne ""} {
    set span [box_microns [[$block findInst $under] getBBox]]
  }
  set members {}
  foreach name [dict keys $port_pins] {
    set pin [dict get $port_pins $name]
    if {[string match $pattern $name]
        && ($span eq "" || ([lindex $pin 0] >= [lindex $span 0] && [lindex $pin 0] <= [lindex $span 2]))} {
      lappend members $pin
    }
  }
  if {[llength $members] == 0} {
    error "facts: no port matches $pattern"
  }
  set edges [lsort -unique [lmap member $members {lindex $member 2}]]
  set layers [lsort -unique [lmap member $members {lindex $member 3}]]
  # Least spacing of two pins on the same layer along the edge
  set pitch {}
  foreach layer $layers {
    set along [lsort -real [lmap member [lsearch -all -inline -index 3 $members $layer] {
      expr {[lindex $member 2] in {south north} ? [lindex $member 0] : [lindex $member 1]}}]]
    for {set i 1} {$i < [llength $along]} {incr i} {
      set gap [expr {[lindex $along $i] - [lindex $along $i-1]}]
      set pitch [expr {$pitch eq "" ? $gap : min($pitch, $gap)}]
    }
  }
  set along [lsort -real [lmap member $members {expr {[lindex $member 2] in {south north} ? [lindex $member 0] : [lindex $member 1]}}]]
  set axis [expr {[lindex $edges 0] in {south north} ? "x" : "y"}]
  lappend rows [list $label [llength $members] [join $edges /] [join $layers /] \
    "$axis [um [lindex $along 0]] to [um [lindex $along end]]" [expr {$pitch eq "" ? "-" : [um $pitch]}]]
}
part windows [table {ports count edge layer span "least pitch on a layer"} $rows]

# Single ports that the chip wires one by one
set rows {}
foreach name [lsort [dict keys $port_pins]] {
  foreach pattern $::env(SINGLE_PINS) {
    if {[string match $pattern $name]} {
      lassign [dict get $port_pins $name] x y edge layer
      lappend rows [list $name $edge $layer "[um $x], [um $y]"]
    }
  }
}
if {[llength $rows] > 0} {
  part single [table {port edge layer "centre (um)"} $rows]
}

# Supply pins: stripes of each layer with their direction, widths and places
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[box_microns $box]]
    }
  }
  foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
    set on_layer [lsearch -all -inline -index 0 $shapes $layer]
    set upright [expr {[lindex $on_layer 0 4] - [lindex $on_layer 0 2] > [lindex $on_layer 0 3] - [lindex $on_layer 0 1]}]
    set widths [lsort -unique -real [lmap shape $on_layer {
      um [expr {$upright ? [lindex $shape 3] - [lindex $shape 1] : [lindex $shape 4] - [lindex $shape 2]}]}]]
    set starts [lsort -real [lmap shape $on_layer {lindex $shape [expr {$upright ? 1 : 2}]}]]
    lappend rows [list [$bterm getName] $layer [expr {$upright ? "vertical" : "horizontal"}] [llength $on_layer] \
      [join $widths /] "[expr {$upright ? "x" : "y"}] [um [lindex $starts 0]] to [um [lindex $starts end]]"]
  }
}
part supply_pins [table {net layer stripes count "width (um)" "first and last edge"} $rows]

# Taps given to the IR analysis as the grid's sources
if {[info exists ::env(SOURCES)] && $::env(SOURCES) ne ""} {
  set stream [open $::env(SOURCES)]
  set rows {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^sources\.(\S+)\s*=\s*\[(.*)\]\s*$} $line -> net points]} {
      foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $points] {
        lappend rows [list $net $layer [um $x] [um $y] [edge_of $x [expr {$y < ($die_top / 2) ? $die_bottom : $die_top}]]]
      }
    }
  }
  close $stream
  if {[llength $rows] == 0} {
    error "facts: no source in $::env(SOURCES)"
  }
  part taps [table {net layer "x (um)" "y (um)" "edge"} $rows]
}

# Keep-outs: the abstract's obstructions, and any shape of the layout outside the outline
set stream [open $::env(LEF)]
set text [read $stream]
close $stream
if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obstructions]} {
  error "facts: $::env(LEF) has no obstructions"
}
set rows {}
foreach {- layer rect} [regexp -all -inline {LAYER\s+(\S+)\s*;\s*RECT\s+([-0-9. ]+);} $obstructions] {
  lappend rows [list $layer [join [lmap value $rect {um $value}] ", "]]
}
set lines [table {layer "obstruction (um)"} $rows]

# Shapes past the outline, counted by net and layer with how far the farthest reaches
set outside {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      lassign [box_microns $box] box_left box_bottom box_right box_top
      set past [expr {max($die_left - $box_left, $box_right - $die_right, $die_bottom - $box_bottom, $box_top - $die_top)}]
      if {$past > 0.0005} {
        set key [list [$net getName] [[$box getTechLayer] getName]]
        dict lappend outside $key $past
      }
    }
  }
}
if {[dict size $outside] > 0} {
  set items [lmap {key pasts} $outside {
    format "%d %s shapes on %s, up to %s um" [llength $pasts] [lindex $key 0] [lindex $key 1] [um [tcl::mathfunc::max {*}$pasts]]}]
  lappend lines "" "Supply shapes reach past the outline: [join $items {; }]."
}
part keepouts $lines

# Lowest shapes above the south edge: each layer's lowest supply shape (wires, not vias)
# in the tech's layer order, the lowest signal pin, and the lowest cell
set lowest {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      set y [microns [$box yMin]]
      if {![dict exists $lowest $name] || $y < [dict get $lowest $name]} {
        dict set lowest $name $y
      }
    }
  }
}
if {[dict size $lowest] == 0} {
  error "facts: no supply shape in the layout"
}
set rows {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[dict exists $lowest [$layer getName]]} {
    lappend rows [list [$layer getName] [um [expr {[dict get $lowest [$layer getName]] - $die_bottom}]]]
  }
}
set pin_low {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set y [microns [$box yMin]]
      set pin_low [expr {$pin_low eq "" ? $y : min($pin_low, $y)}]
    }
  }
}
set cell_low {}
foreach inst [$block getInsts] {
  set y [microns [[$inst getBBox] yMin]]
  set cell_low [expr {$cell_low eq "" ? $y : min($cell_low, $y)}]
}
set lines [table {layer "lowest supply shape, y (um)"} $rows]
lappend lines "" "Measured from the south edge of the outline. The lowest signal pin shape starts at y\
  [um [expr {$pin_low - $die_bottom}]] um" "and the lowest cell at y [um [expr {$cell_low - $die_bottom}]] um."
part south_edge $lines

# Scan chains in shift order, with their lengths in shift cycles
if {[info exists ::env(CHAINS)] && $::env(CHAINS) ne ""} {
  set lengths {}
  foreach file $::env(CHAINS) {
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {[lindex $line 0] eq "chain"} {
        dict set lengths $file [lindex $line 1] [lrange $line 2 end]
      }
    }
    close $stream
  }
  lassign $::env(CHAINS) part_file top_file
  set rows {}
  dict for {index fields} [dict get $lengths $top_file] {
    lassign $fields scan_in scan_out kind
    if {$kind eq "flops"} {
      lassign $fields - - - flops - lockups
      lappend rows [list $index "$scan_in to $scan_out" top $flops $lockups]
    } else {
      lassign $fields - - - instance block_out
      regexp {\[(\d+)\]} $block_out -> block_chain
      lassign [dict get $lengths $part_file $block_chain] - - - flops - lockups
      lappend rows [list $index "$scan_in to $scan_out" "$instance chain $block_chain" $flops $lockups]
    }
  }
  part chains [table {chain ports "runs through" "flops (shifts)" "lockup latches"} $rows]
}

close $out
puts "facts: $level written to $::env(FACTS)"
