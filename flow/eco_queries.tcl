# Netlist queries of the functional ECO stages. Names are matched without the escapes of
# their brackets; the stage's settings give func_eco(cone_depth), window and fill_cells.

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc single_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$::eco_tag: $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc has_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "$::eco_tag: [$inst getName] drives no net"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[string match {sg13g2_*df*} [$master getName]] || [string match {sg13g2_*dl[hl]*} [$master getName]]
    || [string match {sg13g2_*lgcp*} [$master getName]]}]
}

proc is_buffer {inst} {
  return [expr {[string match {sg13g2_buf_*} [master_of $inst]] || [string match {sg13g2_dlygate*} [master_of $inst]]}]
}

proc is_inverter {inst} {
  return [string match {sg13g2_inv_*} [master_of $inst]]
}

proc sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Copies of a signal through buffers and inverters: {net inverted} pairs
proc copies {net {inverted 0}} {
  set found [list [list $net $inverted]]
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[copies [output_net $inst] $inverted]
    } elseif {[is_inverter $inst]} {
      lappend found {*}[copies [output_net $inst] [expr {!$inverted}]]
    }
  }
  return $found
}

# Registers and blocks that a pin's logic reaches within a number of gates
proc cone {iterm depth} {
  array unset ::cone_seen
  set registers {}
  set inst [$iterm getInst]
  if {[is_endpoint $inst]} {
    return [list [plain_name $inst]]
  }
  set front [list [output_net $inst]]
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      foreach pin [sinks $net] {
        set sink [$pin getInst]
        if {[info exists ::cone_seen([$sink getName])]} {
          continue
        }
        set ::cone_seen([$sink getName]) 1
        if {[is_endpoint $sink]} {
          lappend registers [plain_name $sink]
        } elseif {[has_output $sink]} {
          lappend next [output_net $sink]
        }
      }
    }
    set front $next
  }
  return [lsort -unique $registers]
}

proc all_match {names patterns} {
  if {[llength $names] == 0} {
    return 0
  }
  foreach name $names {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      return 0
    }
  }
  return 1
}

proc any_match {names patterns} {
  foreach name $names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

# The logic pins of a signal (through its buffers and inverters) whose cone lies wholly
# inside the given registers. A pin whose cone also reaches other registers is shared
# logic that an edit at the pin would change beyond the intended registers, so it stops
# the ECO.
proc pins_into {net patterns} {
  set found {}
  foreach copy [copies $net] {
    lassign $copy copy_net inverted
    foreach iterm [sinks $copy_net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_inverter $inst] || [is_endpoint $inst] || ![has_output $inst]} {
        continue
      }
      set registers [cone $iterm $::func_eco(cone_depth)]
      if {[all_match $registers $patterns]} {
        lappend found [list $iterm $copy_net $inverted]
      } elseif {[any_match $registers $patterns]} {
        error "$::eco_tag: [pin_name $iterm] feeds both [join $patterns] and other registers"
      }
    }
  }
  return $found
}

proc only_one {found what} {
  if {[llength $found] != 1} {
    error "$::eco_tag: [llength $found] pins found for $what, one expected"
  }
  return [lindex $found 0]
}

# Free sites: runs of fillers by row, taken from the start of a run

proc filler_runs {} {
  set rows [dict create]
  foreach inst [$::block getInsts] {
    if {[master_of $inst] in $::func_eco(fill_cells)} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  return $rows
}

proc free_site {near master} {
  set box [$near getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [$box yMin]
  set window [expr {round($::func_eco(window) * $::dbu)}]
  set width [$master getWidth]
  set best {}
  dict for {row fillers} $::fill_rows {
    if {abs($row - $center_y) > $window} {
      continue
    }
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      if {[llength $run] > 0 && [lindex $run end 1] != [lindex $filler 0]} {
        set run {}
      }
      lappend run $filler
      if {[lindex $run end 1] - [lindex $run 0 0] >= $width} {
        set x [lindex $run 0 0]
        set distance [expr {abs($x - $center_x) + abs($row - $center_y)}]
        if {$distance <= $window && ($best eq {} || $distance < [lindex $best 0])} {
          set best [list $distance $x $row $run]
        }
        set run [lrange $run 1 end]
      }
    }
  }
  if {$best eq {}} {
    error "$::eco_tag: no free site for [$master getName] within $::func_eco(window) um of [$near getName]"
  }
  lassign $best distance x row run
  set orient [[lindex $run 0 2] getOrient]
  foreach filler $run {
    if {[lindex $filler 0] < $x + $width} {
      set fillers [dict get $::fill_rows $row]
      dict set ::fill_rows $row [lsearch -all -inline -not -exact $fillers $filler]
      odb::dbInst_destroy [lindex $filler 2]
      incr ::fillers_removed
    }
  }
  return [list $x $row $orient]
}

