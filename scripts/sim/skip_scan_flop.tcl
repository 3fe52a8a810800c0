# Scan fault: tclsh skip_scan_flop.tcl NETLIST CHAIN_FILE CHAIN N bypasses flop N of the chain

if {[llength $argv] != 4} {
  error "usage: tclsh skip_scan_flop.tcl NETLIST CHAIN_FILE CHAIN N"
}
lassign $argv netlist chain_file chain position

set names {}
set in [open $chain_file]
while {[gets $in line] >= 0} {
  if {[llength $line] == 5 && [lindex $line 0] eq $chain && [lindex $line 2] eq "flop"} {
    lappend names [lindex $line 3]
  }
}
close $in
if {$position < 1 || $position + 1 >= [llength $names]} {
  error "chain $chain has no flops on both sides of position $position"
}

set in [open $netlist]
set text [read $in]
close $in

# Scan input net of an instance, with the index range of its text
proc scan_input {text name} {
  set start [string first "\\$name " $text]
  if {$start < 0} {
    error "$name is not in the netlist"
  }
  set end [string first ");" $text $start]
  set block [string range $text $start $end]
  if {![regexp -indices {\.SCD\(([^)]*)\)} $block - range]} {
    error "$name has no SCD pin"
  }
  lassign $range first last
  return [list [string range $block $first $last] [expr {$start + $first}] [expr {$start + $last}]]
}

lassign [scan_input $text [lindex $names $position]] skipped_input
lassign [scan_input $text [lindex $names [expr {$position + 1}]]] old first last
set text [string replace $text $first $last $skipped_input]

set out [open $netlist w]
puts -nonewline $out $text
close $out
puts "[lindex $names [expr {$position + 1}]] now shifts from $skipped_input, past [lindex $names $position]"
