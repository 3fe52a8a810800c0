# scan stitching by location, one clock branch after another

set db [ord::get_db]

# Branch of a clock pin: the nearest root or channel gate, the clock mux or the port
# above it. Inferred bank gates, buffers and inverters belong to the branch they hang on.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::stitch(branch_roots) {
      if {[string match $pattern $name]} {
        return $name
      }
    }
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set pin [[$input getMTerm] getName]
        if {$pin eq "CLK" || $next eq "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return unresolved
}

proc flop_xy {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Serpentine order in bands of rows, starting from the end of the band nearest the entry
proc serpentine {insts entry_y} {
  set band $::stitch(band)
  set keyed {}
  foreach inst $insts {
    lassign [flop_xy $inst] x y
    lappend keyed [list [expr {int(floor($y / $band))}] $x $inst]
  }
  set bands [lsort -unique -integer [lmap item $keyed {lindex $item 0}]]
  if {abs($entry_y - [lindex $bands 0] * $band) > abs($entry_y - [lindex $bands end] * $band)} {
    set bands [lreverse $bands]
  }
  set ordered {}
  set forward 1
  foreach index $bands {
    set members [lsearch -all -inline -index 0 $keyed $index]
    set members [lsort -real -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
    foreach item $members {
      lappend ordered [lindex $item 2]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[string map {\\ {}} [$inst getName]]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Drive an output port from a net: through the port's own buffer where synthesis left one
proc drive_port {name net} {
  set port_net [port_net $name]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
        set input [$inst findITerm A]
        set tie [$input getNet]
        $input disconnect
        $input connect $net
        remove_dangling_tie $tie
        return
      }
      $iterm disconnect
    }
  }
  [$::block findBTerm $name] disconnect
  [$::block findBTerm $name] connect $net
}

proc remove_dangling_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getMTerm] getName] in {L_LO L_HI}} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
  }
}

# Lockup latch between branches: clocked by the launching branch and open while its
# clock is low, placed beside the first flop of the next branch
set lockup_count 0
proc add_lockup {from_inst to_inst} {
  incr ::lockup_count
  set name scan_lockup_$::lockup_count
  set latch [odb::dbInst_create $::block [$::db findMaster $::stitch(lockup)] $name]
  set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] ${name}_tie]
  set tie_net [odb::dbNet_create $::block ${name}_reset]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$from_inst findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $from_inst]
  set latch_net [odb::dbNet_create $::block ${name}_q]
  [$latch findITerm Q] connect $latch_net
  lassign [$to_inst getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [list $latch $latch_net]
}

# Where stitch(output_gate) names a cell, a scan output port is held low outside shift,
# as the RTL ties it, by an AND with the test enable.
proc gate_output {index net x y} {
  if {$::stitch(output_gate) eq ""} {
    return $net
  }
  set gate [odb::dbInst_create $::block [$::db findMaster $::stitch(output_gate)] scan_out_gate_$index]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $::test_enable
  set gated [odb::dbNet_create $::block scan_out_gated_$index]
  [$gate findITerm X] connect $gated
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $gated
}

# Scan flops by branch
set flops_by_branch [dict create]
set branch_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set branch [clock_branch [$inst findITerm CLK]]
  foreach {pattern tap} $stitch(tapped) {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set branch $tap
    }
  }
  dict lappend flops_by_branch $branch $inst
  dict set branch_of $inst $branch
}
dict for {branch insts} $flops_by_branch {
  puts "stitch: branch $branch, [llength $insts] scan flops"
}

# Chains: each entry lists {scan_in scan_out branches}; a branch given as NAME/K:N takes
# the K-th of N slices of that branch, cut along x
set chains {}
foreach entry $stitch(chains) {
  lassign $entry scan_in scan_out branch_list
  set members {}
  foreach item $branch_list {
    lassign [split $item /] pattern slice
    foreach branch [lsort [dict keys $flops_by_branch]] {
      if {![string match $pattern $branch]} {
        continue
      }
      set insts [dict get $flops_by_branch $branch]
      if {$slice ne ""} {
        lassign [split $slice :] part parts
        set sorted [lmap item [lsort -real -index 0 [lmap inst $insts {list [lindex [flop_xy $inst] 0] $inst}]] {lindex $item 1}]
        set size [expr {int(ceil([llength $sorted] / double($parts)))}]
        set insts [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      }
      lappend members [list $branch $insts]
    }
  }
  lappend chains [list $scan_in $scan_out $members]
}

# Every scan flop in exactly one chain
set used [dict create]
foreach chain $chains {
  foreach segment [lindex $chain 2] {
    foreach inst [lindex $segment 1] {
      if {[dict exists $used $inst]} {
        error "stitch: [$inst getName] falls in two chains"
      }
      dict set used $inst 1
    }
  }
}
dict for {inst branch} $branch_of {
  if {![dict exists $used $inst]} {
    error "stitch: [$inst getName] on branch $branch is in no chain"
  }
}

# Wire the chains and record them for the scan simulation
set record [open $results/scan_chains.txt w]
puts $record "# chain position kind instance branch"
set chain_index 0
foreach chain $chains {
  lassign $chain scan_in scan_out segments
  set previous_net [port_net $scan_in]
  set previous_inst NULL
  set previous_branch ""
  set entry_y [lindex [box_microns [[$block findBTerm $scan_in] getBBox]] 1]
  set exit_y [lindex [box_microns [[$block findBTerm $scan_out] getBBox]] 1]
  set position 0
  set flops 0
  set lockups 0
  set lines {}
  set segments [lsearch -all -inline -not -index 1 $segments {}]
  foreach segment $segments {
    lassign $segment branch insts
    # The last branch is walked backwards from the exit, so the chain ends beside its port.
    if {$segment eq [lindex $segments end]} {
      set ordered [lreverse [serpentine $insts $exit_y]]
    } else {
      set ordered [serpentine $insts $entry_y]
    }
    foreach inst $ordered {
      if {$previous_inst ne "NULL" && $branch ne $previous_branch} {
        lassign [add_lockup $previous_inst $inst] latch previous_net
        lappend lines [list $position lockup [$latch getName] $previous_branch]
        incr position
        incr lockups
      }
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous_net
      lappend lines [list $position flop [string map {\\ {}} [$inst getName]] $branch]
      incr position
      incr flops
      set previous_net [output_net $inst]
      set previous_inst $inst
      set previous_branch $branch
    }
    set entry_y [lindex [flop_xy $previous_inst] 1]
  }
  set test_enable [[$previous_inst findITerm SCE] getNet]
  drive_port $scan_out [gate_output $chain_index $previous_net {*}[$previous_inst getLocation]]
  puts $record "chain $chain_index $scan_in $scan_out flops $flops lockups $lockups"
  foreach line $lines {
    puts $record "$chain_index [join $line { }]"
  }
  puts "stitch: chain $chain_index from $scan_in to $scan_out, $flops flops, $lockups lockup latches"
  incr chain_index
}

# Chains of hardened blocks: their own scan ports joined to the level's
foreach entry $stitch(block_chains) {
  lassign $entry scan_in block_pin scan_out
  lassign [split $block_pin /] inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${inst_name}_${pin_name}_net"]
    $iterm connect $net
  }
  # Here the gate stands at the port, so that the long wire from the block is on the
  # net that switches in every mode and gets repaired.
  set port_box [[$block findBTerm $scan_out] getBBox]
  set x [$port_box xMin]
  set y [$port_box yMin]
  drive_port $scan_out [gate_output $chain_index $net $x $y]
  puts $record "chain $chain_index $scan_in $scan_out block $inst_name $pin_name"
  puts "stitch: chain $chain_index from $scan_in through $inst_name to $scan_out"
  incr chain_index
}
close $record

# supplies of the latches and ties
global_connect
