# Floorplan rules of a placed level against the flow's settings; exits 1 if one is broken.
# Environment: LEVEL, DEF, PLATFORM_DIR, BLOCKS_DIR, and FLOORPLAN_DEF if not beside DEF.

set level $::env(LEVEL)
source flow/kit.tcl
source $::env(SETTINGS_DIR)/$level.tcl

set failures 0
proc verdict {passed message} {
  if {$passed} {
    puts "ok: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc instance_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  return [expr {$area / $::dbu / $::dbu}]
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $design(srams) {
  read_lef $platform_dir/lef/$master.lef
}
foreach block_name $design(blocks) {
  read_lef $::env(BLOCKS_DIR)/$block_name/$block_name.lef
}

read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [box_of [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top

# The core is taken from the settings: rows cut around macros no longer span it.
lassign $floorplan(core_inset) inset_bottom inset_top inset_left inset_right
set core_left [expr {$die_left + $inset_left}]
set core_bottom [expr {$die_bottom + $inset_bottom}]
set core_right [expr {$die_right - $inset_right}]
set core_top [expr {$die_top - $inset_top}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# Starting utilization: the instances of the floorplan's DEF, before scan and repair
set floorplan_def [file join [file dirname $::env(DEF)] 1_floorplan.def]
if {[info exists ::env(FLOORPLAN_DEF)]} {
  set floorplan_def $::env(FLOORPLAN_DEF)
}
set stream [open $floorplan_def]
set text [read $stream]
close $stream
set components [string range $text [string first "\nCOMPONENTS" $text] [string first "\nEND COMPONENTS" $text]]
set start_area 0.0
foreach {line master_name} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
  set master [[ord::get_db] findMaster $master_name]
  set start_area [expr {$start_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set utilization [expr {100.0 * $start_area / $core_area}]
verdict [expr {$utilization <= $floorplan(utilization) && $utilization > $floorplan(utilization) - 1.0}] \
  [format "starting utilization %.1f%% against %s%%" $utilization $floorplan(utilization)]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, placed utilization %.1f%%" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
  [expr {100.0 * [instance_area $block] / $core_area}]]
if {![info exists floorplan(row_of_blocks)]} {
  set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
  verdict [expr {abs($aspect - $floorplan(aspect)) < 0.05}] [format "core aspect %.3f against %s" $aspect $floorplan(aspect)]
}

# macros: place, orientation and halo
set tolerance 0.5
foreach entry $macros(place) {
  lassign $entry role pattern edges orientation gap lift
  if {$lift eq ""} {
    set lift 0
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^($pattern)\$" [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  verdict [expr {[llength $found] == 1}] "$role: one instance matches"
  if {[llength $found] != 1} {
    continue
  }
  set inst [lindex $found 0]
  set placed($role) [box_of [$inst getBBox]]
  lassign $placed($role) left bottom right top
  verdict [expr {[$inst getOrient] eq $orientation}] "$role: orientation [$inst getOrient], wanted $orientation"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$role: fixed ([$inst getPlacementStatus])"

  lassign $edges vertical horizontal
  if {$vertical eq "north"} {
    verdict [expr {abs($core_top - $top - $lift) < $row_height}] "$role: $lift um below the north edge of the core"
  } else {
    verdict [expr {abs($bottom - $core_bottom - $lift) < $tolerance}] "$role: $lift um above the south edge of the core"
  }
  switch $horizontal {
    east { verdict [expr {$core_right - $right < $site_width}] "$role: against the east edge of the core" }
    west { verdict [expr {$left - $core_left < $site_width}] "$role: against the west edge of the core" }
    default {
      set space [expr {$left - [lindex $placed($horizontal) 2]}]
      verdict [expr {$space >= 0 && $space <= $gap}] [format "$role: %.2f um east of %s, at most %s" $space $horizontal $gap]
    }
  }

  # The halo is a blockage owned by the macro; no cell may stand in it.
  set pin_side south
  set north_pins 0
  set south_pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      if {[lindex [$iterm getAvgXY] 2] > ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2} {
        incr north_pins
      } else {
        incr south_pins
      }
    }
  }
  if {$north_pins > $south_pins} {
    set pin_side north
  }
  lassign [dict get $macros(halo) [[$inst getMaster] getName]] pin_halo side_halo edge_halo
  set south_halo [expr {$pin_side eq "south" ? $pin_halo : $side_halo}]
  set north_halo [expr {$pin_side eq "north" ? $pin_halo : $side_halo}]
  if {$edge_halo ne ""} {
    if {$vertical eq "south"} {
      set south_halo $edge_halo
    } else {
      set north_halo $edge_halo
    }
  }
  set wanted [list [expr {max($core_left, $left - $side_halo)}] \
    [expr {max($core_bottom, $bottom - $south_halo)}] \
    [expr {min($core_right, $right + $side_halo)}] \
    [expr {min($core_top, $top + $north_halo)}]]
  set halo_box {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL" && [[$blockage getInstance] getName] eq [$inst getName]} {
      set halo_box [box_of [$blockage getBBox]]
    }
  }
  set covered [expr {[llength $halo_box] == 4}]
  if {$covered} {
    lassign $halo_box halo_left halo_bottom halo_right halo_top
    lassign $wanted wanted_left wanted_bottom wanted_right wanted_top
    set covered [expr {$halo_left <= $wanted_left + $tolerance && $halo_bottom <= $wanted_bottom + $tolerance \
      && $halo_right >= $wanted_right - $tolerance && $halo_top >= $wanted_top - $tolerance}]
  }
  verdict $covered "$role: halo blockage $halo_box covers $pin_halo um on the $pin_side pin side and $side_halo um elsewhere"
  set intruders 0
  lassign $wanted wanted_left wanted_bottom wanted_right wanted_top
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    lassign [box_of [$cell getBBox]] cell_left cell_bottom cell_right cell_top
    if {$cell_left < $wanted_right - $tolerance && $cell_right > $wanted_left + $tolerance \
      && $cell_bottom < $wanted_top - $tolerance && $cell_top > $wanted_bottom + $tolerance} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "$role: $intruders cells inside the macro or its halo"
}

# pins: each on its edge and within its stretch
foreach entry $pins(place) {
  lassign $entry edge patterns from to
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set listed 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    incr count
    lassign [box_of [$bterm getBBox]] left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    switch $edge {
      top { set on_edge [expr {abs($top - $die_top) < $tolerance}]; set position $x }
      bottom { set on_edge [expr {abs($bottom - $die_bottom) < $tolerance}]; set position $x }
      left { set on_edge [expr {abs($left - $die_left) < $tolerance}]; set position $y }
      right { set on_edge [expr {abs($right - $die_right) < $tolerance}]; set position $y }
    }
    # stretch ends: die corners, or the near edge of a macro
    set low [expr {$edge in {top bottom} ? $die_left : $die_bottom}]
    set high [expr {$edge in {top bottom} ? $die_right : $die_top}]
    if {[info exists placed($from)]} {
      lassign $placed($from) macro_left macro_bottom macro_right macro_top
      set low [expr {$edge in {top bottom} ? $macro_right : $macro_top}]
    }
    if {[info exists placed($to)]} {
      lassign $placed($to) macro_left macro_bottom macro_right macro_top
      set high [expr {$edge in {top bottom} ? $macro_left : $macro_bottom}]
    }
    if {!$on_edge || $position < $low || $position > $high} {
      lappend misplaced $name
    }
  }
  verdict [expr {$count > 0 && [llength $misplaced] == 0}] \
    "pins: $count ports ($patterns) on the $edge edge between $from and $to[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 9]" : ""}]"
}

# ports at a block's pin: same x, on the south edge, directly or through their buffer
if {[info exists pins(at_block_pins)]} {
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pins(at_block_pins) [$bterm getName]]} {
      continue
    }
    incr count
    lassign [box_of [$bterm getBBox]] left bottom right top
    set matched 0
    set iterms [[$bterm getNet] getITerms]
    foreach iterm $iterms {
      if {![[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          lappend iterms {*}[[$input getNet] getITerms]
        }
      }
    }
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [box_of [$iterm getBBox]] pin_left pin_bottom pin_right pin_top
        if {abs($bottom - $die_bottom) < $tolerance && $left < $pin_right && $right > $pin_left} {
          set matched 1
        }
      }
    }
    if {!$matched} {
      lappend misplaced [$bterm getName]
    }
  }
  verdict [expr {$count > 0 && [llength $misplaced] == 0}] \
    "pins: $count ports ($pins(at_block_pins)) on the south edge at their block pins[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 9]" : ""}]"
}

# scan: no flop without its scan twin, but for those excluded
set plain {}
set scanned 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[lsearch -exact [dict values $scan_twins] $master_name] >= 0} {
    incr scanned
  } elseif {[dict exists $scan_twins $master_name]} {
    set excluded 0
    foreach pattern $scan(exclude) {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain [$inst getName]
    }
  }
}
verdict [expr {[llength $plain] == 0}] "scan: $scanned scan flops, [llength $plain] flops without a scan twin [lrange $plain 0 4]"

# layers: signal ports within the signal layers, every supply net with pins on the grid's pin layer
set tech [ord::get_db_tech]
lassign [split $design(signal_layers) -] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set outside {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] eq $grid(pins)} {
          lappend supply_pins [$bterm getName]
        }
      } elseif {[$layer getRoutingLevel] < $lowest_level || [$layer getRoutingLevel] > $highest_level} {
        lappend outside "[$bterm getName]:[$layer getName]"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  verdict [expr {$net_name in $supply_pins}] "layers: $net_name has pins on $grid(pins)"
}

# The flow's layers against the routing limits of the level's sign-off configuration
set stream [open signoff/$level.limits.toml]
set limits [read $stream]
close $stream
if {[regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer]} {
  verdict [expr {$highest eq $top_layer}] "layers: highest signal layer $highest, limit $top_layer"
}
if {[regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer]} {
  set supply_layers [lmap stripe $grid(core_stripes) {lindex $stripe 0}]
  verdict [expr {[lindex $supply_layers end] eq $top_supply_layer}] \
    "layers: highest supply stripes on [lindex $supply_layers end], limit $top_supply_layer"
}
set wires_outside 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && ([$layer getRoutingLevel] > $highest_level)} {
        incr wires_outside
      }
    }
  }
}
verdict [expr {[llength $outside] == 0 && $wires_outside == 0}] \
  "layers: signal pins and wires on $design(signal_layers) ([llength $outside] pins and $wires_outside wires outside [lrange $outside 0 4])"

# outline: every shape of the level inside its die, where neighbours abut
source scripts/outline.tcl
set outside [outline_report $block]
verdict [expr {[llength $outside] == 0}] \
  "outline: every shape inside the die[expr {[llength $outside] ? ", past it: $outside" : ""}]"

if {$failures > 0} {
  puts "check_floorplan: $level FAILED, $failures rule(s) broken"
  exit 1
}
puts "check_floorplan: $level passed"
exit 0
