# Scan shift check of the stitched fmt_top against the layout flow's chain files
source [file join [file dirname [info script]] simulate.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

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

set part [read_chains $part_chains]
set top [read_chains $top_chains]
set part_cells [read_instances $part_netlist]
set top_cells [read_instances $top_netlist]

check_level fmt_part $part $part_cells $part_netlist
check_level fmt_top [dict filter $top script {index chain} {expr {![dict exists $chain block]}}] $top_cells $top_netlist

# Every flop and lockup latch is probed at the depth of the flops up to it
set lengths {}
set probes {}
set port 0
foreach chain [port_chains $part $top $top_cells $top_netlist] {
  lassign $chain scope elements
  set flops 0
  foreach element $elements {
    lassign $element kind name
    if {$kind eq "flop"} {
      incr flops
    }
    lappend probes [list $port $flops "scan_tb.dut.$scope\\$name .Q" "scan_tb.dut.$scope$name"]
  }
  lappend lengths $flops
  puts "chain $port: $flops flops, [llength [lsearch -all -index 0 $elements lockup]] lockup latches"
  incr port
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
