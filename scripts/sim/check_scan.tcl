# Scan shift check of the stitched fmt_top against the layout flow's chain files
source [file join [file dirname [info script]] simulate.tcl]

set options [read_options $argv {out cells srams netlists chains benches}]
set out [dict get $options out]
lassign [dict get $options netlists] part_netlist top_netlist
lassign [dict get $options chains] part_chains top_chains
file mkdir $out

foreach file [list $part_chains $top_chains] {
  if {![file exists $file]} {
    puts "SCAN FAIL: chains not stitched ($file does not exist)"
    exit 1
  }
}
require_files SCAN [concat [dict get $options cells] [dict get $options srams] [dict get $options netlists] [dict get $options benches]]

proc fail {message} {
  puts "SCAN FAIL: $message"
  exit 1
}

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

set part [read_chains $part_chains]
set top [read_chains $top_chains]
set part_cells [read_instances $part_netlist]
set top_cells [read_instances $top_netlist]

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
check_level fmt_part $part $part_cells $part_netlist
check_level fmt_top [dict filter $top script {index chain} {expr {![dict exists $chain block]}}] $top_cells $top_netlist

# Top chains in port order, each block chain with the elements of its partition chain
set lengths {}
set probes {}
proc add_probe {chain depth path label} {
  lappend ::probes [list $chain $depth $path $label]
}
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
    set elements [dict get $inner elements]
    set scope "scan_tb.dut.$instance."
  } else {
    set elements [dict get $chain elements]
    set scope "scan_tb.dut."
  }

  # Every flop and lockup latch is probed at the depth of the flops up to it
  set flops 0
  foreach element $elements {
    lassign $element kind name
    if {$kind eq "flop"} {
      incr flops
    }
    add_probe $port $flops "$scope\\$name .Q" "$scope$name"
  }
  lappend lengths $flops
  puts "chain $port: $flops flops, [llength [lsearch -all -index 0 $elements lockup]] lockup latches"
}

# Expected lengths and probes for the bench
set sv [open $out/scan_expect.sv w]
puts $sv "// Written by the scan check from $part_chains and $top_chains"
puts $sv "module scan_expect;"
puts $sv ""
puts $sv "  localparam int LENGTH \[10\] = '{[join $lengths {, }]};"
puts $sv "  localparam int PROBES = [llength $probes];"
puts $sv "  localparam int PROBE_CHAIN \[PROBES\] = '{[join [lmap probe $probes {lindex $probe 0}] {, }]};"
puts $sv "  localparam int PROBE_DEPTH \[PROBES\] = '{[join [lmap probe $probes {lindex $probe 1}] {, }]};"
puts $sv ""
puts $sv "  logic \[PROBES-1:0\] value;"
puts $sv ""
set index 0
foreach probe $probes {
  puts $sv "  assign value\[$index\] = [lindex $probe 2];"
  incr index
}
puts $sv ""
puts $sv "  function automatic string probe_name(int index);"
puts $sv "    case (index)"
set index 0
foreach probe $probes {
  puts $sv "      $index: return \"[string map {\\ \\\\ \" \\\"} [lindex $probe 3]]\";"
  incr index
}
puts $sv "      default: return \"\";"
puts $sv "    endcase"
puts $sv "  endfunction"
puts $sv ""
puts $sv "endmodule"
close $sv

set files [concat [dict get $options cells] [dict get $options srams] [dict get $options netlists] \
  [dict get $options benches] [list $out/scan_expect.sv]]
write_file_list $out/files.f $files
set seconds [simulate scan_tb $out/files.f $out/run.log {} 1800]
foreach line [log_lines $out/run.log {^(ERROR|chain [0-9]+:|[0-9]+ flops and lockup)}] {
  puts "  $line"
}
set line [verdict $out/run.log SCAN]
if {$seconds < 0 || ![string match "SCAN PASS*" $line]} {
  if {$line eq ""} {
    set line "SCAN FAIL: no verdict in $out/run.log"
  }
  puts $line
  puts "check-scan FAIL"
  exit 1
}
puts "$line ($seconds s)"
puts "check-scan PASS"
