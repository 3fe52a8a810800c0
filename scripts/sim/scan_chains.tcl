# Chain files and netlist instances, shared by the scan and capture checks. A script
# that sources this file defines fail.

# Chain file: a header line per chain, then one line per element in shift order
proc read_chains {path} {
  set chains [dict create]
  set in [open $path]
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[lindex $line 0] eq "chain"} {
      lassign $line - index scan_in scan_out kind
      if {![regexp {^scan_in\[(\d+)\]$} $scan_in - port] || $scan_out ne "scan_out\[$port\]"} {
        fail "$path: chain $index runs from $scan_in to $scan_out"
      }
      set chain [dict create port $port elements {}]
      if {$kind eq "block"} {
        dict set chain block [lrange $line 5 6]
      } elseif {$kind eq "flops" && [lindex $line 6] eq "lockups"} {
        dict set chain flops [lindex $line 5]
        dict set chain lockups [lindex $line 7]
      } else {
        fail "$path: header of chain $index not understood: $line"
      }
      dict set chains $index $chain
      continue
    }
    if {[llength $line] != 5} {
      fail "$path: line not understood: $line"
    }
    lassign $line index position kind name branch
    if {![dict exists $chains $index]} {
      fail "$path: element of chain $index before its header"
    }
    dict with chains $index {
      if {$position != [llength $elements]} {
        fail "$path: chain $index has position $position where [llength $elements] comes next"
      }
      if {$kind ni {flop lockup}} {
        fail "$path: chain $index position $position is a $kind"
      }
      lappend elements [list $kind $name]
    }
  }
  close $in
  dict for {index chain} $chains {
    if {[dict exists $chain block]} {
      continue
    }
    set flops [llength [lsearch -all -index 0 [dict get $chain elements] flop]]
    set lockups [llength [lsearch -all -index 0 [dict get $chain elements] lockup]]
    if {$flops != [dict get $chain flops] || $lockups != [dict get $chain lockups]} {
      fail "$path: chain $index lists $flops flops and $lockups lockups, its header [dict get $chain flops] and [dict get $chain lockups]"
    }
    if {$flops == 0} {
      fail "$path: chain $index is empty"
    }
  }
  return $chains
}

# Instance names and cells of a netlist, with escapes taken off
proc read_instances {path} {
  set instances [dict create]
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+|RM_\w+|fmt_part)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line - cell name]} {
      dict set instances [string trimleft $name \\] $cell
    }
  }
  close $in
  return $instances
}

# Every listed element is in its netlist, and every scan flop of the netlist is listed
proc check_level {label chains cells path} {
  set listed 0
  dict for {index chain} $chains {
    foreach element [dict get $chain elements] {
      lassign $element kind name
      if {![dict exists $cells $name]} {
        fail "$label chain $index: $kind $name is not in $path"
      }
      set cell [dict get $cells $name]
      if {$kind eq "flop" && ![string match sg13g2_sdf* $cell]} {
        fail "$label chain $index: $name is a $cell, not a scan flop"
      }
      if {$kind eq "lockup" && ![string match sg13g2_dl* $cell]} {
        fail "$label chain $index: lockup $name is a $cell, not a latch"
      }
      if {$kind eq "flop"} {
        incr listed
      }
    }
  }
  set scan_flops [llength [lsearch -all [dict values $cells] sg13g2_sdf*]]
  if {$scan_flops != $listed} {
    fail "$label: $path holds $scan_flops scan flops, the chains list $listed"
  }
  puts "$label: $listed scan flops in [dict size $chains] chains, all in $path"
}
# The ten chains of the stitched top in port order. Each is a pair of the instance scope
# ("" at the top, "u_partN." for a partition) and its elements in shift order.
proc port_chains {part top top_cells top_netlist} {
  set result {}
  for {set port 0} {$port < 10} {incr port} {
    set found [dict filter $top script {index chain} {expr {[dict get $chain port] == $port}}]
    if {[dict size $found] != 1} {
      fail "the top chain file has [dict size $found] chains on scan_in\[$port\]"
    }
    set chain [lindex [dict values $found] 0]
    if {[dict exists $chain block]} {
      lassign [dict get $chain block] instance pin
      if {![regexp {^u_part(\d)$} $instance - p] || ![regexp {^scan_out\[(\d)\]$} $pin - c] || $port != 2 + 2 * $p + $c} {
        fail "top chain on scan_in\[$port\] runs through $instance $pin"
      }
      if {![dict exists $top_cells $instance]} {
        fail "$instance is not in $top_netlist"
      }
      set inner [lindex [dict values [dict filter $part script {index value} {expr {[dict get $value port] == $c}}]] 0]
      lappend result [list "$instance." [dict get $inner elements]]
    } else {
      lappend result [list "" [dict get $chain elements]]
    }
  }
  return $result
}
