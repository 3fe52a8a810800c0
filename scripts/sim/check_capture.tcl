# Scan capture check of the stitched fmt_top against its RTL
source [file join [file dirname [info script]] simulate.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set options [read_options $argv {out cells srams rtl netlists chains benches patterns seed}]
set out [dict get $options out]
set patterns [dict get $options patterns]
set seed [dict get $options seed]
lassign [dict get $options netlists] part_netlist top_netlist
lassign [dict get $options chains] part_chains top_chains
file mkdir $out

proc fail {message} {
  puts "CAPTURE FAIL: $message"
  puts "check-capture FAIL"
  exit 1
}

if {![string is integer -strict $patterns] || $patterns < 1 || $patterns > 64} {
  fail "-patterns $patterns: from 1 to 64 patterns"
}
if {![string is integer -strict $seed] || $seed < 1} {
  fail "-seed $seed: a positive integer"
}
foreach file [list $part_chains $top_chains] {
  if {![file exists $file]} {
    fail "chains not stitched ($file does not exist)"
  }
}
require_files CAPTURE [concat [dict get $options cells] [dict get $options srams] [dict get $options rtl] \
  [dict get $options netlists] [dict get $options benches]]

# Flops that an ECO left storing the complement of their RTL register bit, one name a
# line in each list
set inverted_flops [dict create]
if {[dict exists $options inverted]} {
  foreach list_file [dict get $options inverted] {
    require_files CAPTURE [list $list_file]
    set channel [open $list_file]
    foreach line [split [read $channel] "\n"] {
      set line [string trim $line]
      if {$line ne ""} {
        dict set inverted_flops $line 0
      }
    }
    close $channel
  }
}

set part [read_chains $part_chains]
set top [read_chains $top_chains]
set part_cells [read_instances $part_netlist]
set top_cells [read_instances $top_netlist]
check_level fmt_part $part $part_cells $part_netlist
check_level fmt_top [dict filter $top script {index chain} {expr {![dict exists $chain block]}}] $top_cells $top_netlist

# Register and bit of the RTL for a flop of the netlist. Synthesis names a flop after its
# register bit with a suffix for its kind, such as $_DFFE_PN1P_ (reset value 1). A
# register that resets to 1 in a cell that can only be cleared holds its complement.
proc rtl_bit {name cell} {
  if {![regexp {^(.+)\$_S?DFFE?_[PN](?:[PN]([01]))?[PN]?_$} $name - register reset]} {
    fail "$name: no register name to pair with the RTL"
  }
  set inverted 0
  if {$reset eq "1"} {
    if {![regexp {^sg13g2_s?dfrbp} $cell]} {
      fail "$name: a register that resets to 1 in a $cell, polarity unknown"
    }
    set inverted 1
  }
  if {[regexp {^(.+)\[(\d+)\]$} $register - variable index]} {
    return [list $variable $index $inverted]
  }
  return [list $register 0 $inverted]
}

# Scanned flops in chain order, each paired with its RTL bit
set lengths {}
set scanned {}
set bits [dict create]
set load_lines {}
set port 0
foreach chain [port_chains $part $top $top_cells $top_netlist] {
  lassign $chain scope elements
  set cells [expr {$scope eq "" ? $top_cells : $part_cells}]
  set position 0
  foreach element $elements {
    lassign $element kind name
    if {$kind ne "flop"} {
      continue
    }
    lassign [rtl_bit $name [dict get $cells $name]] variable index inverted
    if {[dict exists $inverted_flops $scope$name]} {
      set inverted [expr {!$inverted}]
      dict set inverted_flops $scope$name 1
    }
    set variable $scope$variable
    if {[dict exists $bits $variable $index]} {
      fail "$scope$name and [dict get $bits $variable $index] are both paired with $variable\[$index\]"
    }
    dict set bits $variable $index $scope$name
    dict lappend load_lines $variable [list $index $inverted $port $position]
    lappend scanned [list $port $position $scope$name]
    incr position
  }
  lappend lengths $position
  incr port
}
dict for {name found} $inverted_flops {
  if {!$found} {
    fail "$name is listed as inverted but is no scanned flop"
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
puts "[llength $scanned] scanned flops paired with RTL register bits, the longest chain $longest flops"

# Sequential cells outside the chains. Flops are paired so that every bit of a register is
# accounted for, but their state comes from the reset and the TAP in both models.
set levels [list "" $top_cells u_part0. $part_cells u_part1. $part_cells u_part2. $part_cells u_part3. $part_cells]
set unloaded {}
set latches {}
foreach {scope cells} $levels {
  dict for {name cell} $cells {
    if {[regexp {^sg13g2_s?df} $cell]} {
      if {[string match sg13g2_sdf* $cell]} {
        continue
      }
      lassign [rtl_bit $name $cell] variable index
      if {[dict exists $bits $scope$variable $index]} {
        fail "$scope$name and [dict get $bits $scope$variable $index] are both paired with $scope$variable\[$index\]"
      }
      dict set bits $scope$variable $index $scope$name
      lappend unloaded [list $scope$name $cell]
    } elseif {[regexp {^sg13g2_(dl[hl]|s?lgcp)} $cell]} {
      lappend latches [list $scope$name $cell]
    }
  }
}

# Every register reached must have its bits 0 to N-1 paired; the bench compares N with
# the width of the RTL register
set widths [dict create]
dict for {variable indices} $bits {
  set count [dict size $indices]
  set highest [tcl::mathfunc::max {*}[dict keys $indices]]
  if {$highest >= $count} {
    fail "$variable: $count bits paired, up to index $highest"
  }
  dict set widths $variable $count
}

# SRAM output pins of both levels, numbered as in the BIST fields
set srams {}
foreach {scope cells} $levels {
  dict for {name cell} $cells {
    if {![regexp {^RM_IHPSG13_1P_256x(\d+)_} $cell - width]} {
      continue
    }
    if {[regexp {^u_loop_buffer\.u_sram_(low|high)\.u_macro$} $name - half]} {
      set number [expr {$half eq "low" ? 0 : 1}]
    } elseif {$scope ne "" && [regexp {^u_channel(\d)\.u_sram\.u_macro$} $name - channel]} {
      set number [expr {2 + 2 * [string index $scope 6] + $channel}]
    } else {
      fail "SRAM $scope$name has no BIST number"
    }
    lappend srams [list $number $scope $name $width]
  }
}
set srams [lsort -integer -index 0 $srams]
if {[lmap sram $srams {lindex $sram 0}] ne {0 1 2 3 4 5 6 7 8 9}} {
  fail "SRAMs found: [lmap sram $srams {lindex $sram 0}], not 0 to 9"
}

# Constants of both runs
set load_bits [expr {(($longest + 63) / 64) * 64}]
set sv [open $out/capture_design.sv w]
puts $sv "// Written by the capture check from $part_chains and $top_chains"
puts $sv "package capture_design;"
puts $sv ""
puts $sv "  localparam int CHAINS = 10;"
puts $sv "  localparam int LONGEST = $longest;"
puts $sv "  localparam int LOAD_BITS = $load_bits;"
puts $sv "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $sv ""
puts $sv "endpackage"
close $sv

proc hold_tasks {sv srams netlist} {
  puts $sv "  logic \[63:0\] held \[10\];"
  puts $sv ""
  puts $sv "  task automatic hold_srams(input logic \[63:0\] words \[10\]);"
  puts $sv "    held = words;"
  foreach sram $srams {
    lassign $sram number scope name width
    set pin [expr {$netlist ? "capture_tb.dut.$scope\\$name .A_DOUT" : "capture_tb.dut.$scope$name.A_DOUT"}]
    puts $sv "    force $pin = held\[$number\]\[[expr {$width - 1}]:0\];"
  }
  puts $sv "  endtask"
  puts $sv ""
  puts $sv "  task automatic release_srams();"
  foreach sram $srams {
    lassign $sram number scope name width
    set pin [expr {$netlist ? "capture_tb.dut.$scope\\$name .A_DOUT" : "capture_tb.dut.$scope$name.A_DOUT"}]
    puts $sv "    release $pin;"
  }
  puts $sv "  endtask"
}

# Netlist run: the chains do the loading, so the model holds only the SRAM pins
set sv [open $out/netlist_model.sv w]
puts $sv "// Written by the capture check from $part_netlist and $top_netlist"
puts $sv "module capture_model;"
puts $sv ""
puts $sv "  import capture_design::*;"
puts $sv ""
puts $sv "  localparam bit SCAN = 1'b1;"
puts $sv ""
hold_tasks $sv $srams 1
puts $sv ""
puts $sv "  task automatic load(input logic \[LOAD_BITS-1:0\] bits \[CHAINS\]);"
puts $sv "    \$fatal(1, \"the netlist is loaded through its chains\");"
puts $sv "  endtask"
puts $sv ""
puts $sv "  task automatic unload(output logic \[LOAD_BITS-1:0\] bits \[CHAINS\]);"
puts $sv "    \$fatal(1, \"the netlist is unloaded through its chains\");"
puts $sv "  endtask"
puts $sv ""
puts $sv "  function automatic int check_widths();"
puts $sv "    return 0;"
puts $sv "  endfunction"
puts $sv ""
puts $sv "endmodule"
close $sv

# RTL run: each register is read whole, its paired bits are set, and it is written back
# through a stream, which takes enumerated and multi-dimensional registers alike
set sv [open $out/rtl_model.sv w]
puts $sv "// Written by the capture check from $part_chains and $top_chains"
puts $sv "module capture_model;"
puts $sv ""
puts $sv "  import capture_design::*;"
puts $sv ""
puts $sv "  localparam bit SCAN = 1'b0;"
puts $sv "  localparam int WIDEST = 1024;"
puts $sv ""
hold_tasks $sv $srams 0
puts $sv ""
foreach {task direction} {load input unload output} {
  puts $sv "  task automatic $task\($direction logic \[LOAD_BITS-1:0\] bits \[CHAINS\]);"
  puts $sv "    logic \[WIDEST-1:0\] value;"
  dict for {variable lines} $load_lines {
    set path "capture_tb.dut.$variable"
    puts $sv "    value = $path;"
    foreach line $lines {
      lassign $line index inverted port position
      set invert [expr {$inverted ? "~" : ""}]
      if {$task eq "load"} {
        puts $sv "    value\[$index\] = ${invert}bits\[$port\]\[$position\];"
      } else {
        puts $sv "    bits\[$port\]\[$position\] = ${invert}value\[$index\];"
      }
    }
    if {$task eq "load"} {
      puts $sv "    {>>{$path}} = value\[\$bits($path)-1:0\];"
    }
  }
  puts $sv "  endtask"
  puts $sv ""
}
puts $sv "  function automatic int check_widths();"
puts $sv "    int errors;"
puts $sv "    errors = 0;"
dict for {variable width} $widths {
  set path "capture_tb.dut.$variable"
  set label [string map {\" \\\"} $variable]
  puts $sv "    if (\$bits($path) != $width || $width > WIDEST) begin"
  puts $sv "      errors++;"
  puts $sv "      \$display(\"ERROR: $label has %0d bits in the RTL, $width paired with flops\", \$bits($path));"
  puts $sv "    end"
}
puts $sv "    return errors;"
puts $sv "  endfunction"
puts $sv ""
puts $sv "endmodule"
close $sv

# Not paired: latches, and flops that no chain loads, each with its reason
set listing [open $out/not_paired.txt w]
puts $listing "# Sequential cells that the capture check does not load or compare, with the reason"
foreach item $unloaded {
  lassign $item name cell
  if {[regexp {^u_jtag_tap\.|\.u_tap_reset\.} $name]} {
    set reason "TAP register on tck, never scanned; set by the TAP sequence in both models"
  } else {
    set reason "synchronizer first stage, never scanned; holds its steady input in both models"
  }
  puts $listing "$name $cell $reason"
}
foreach item $latches {
  lassign $item name cell
  if {[string match *lgcp* $cell]} {
    set reason "clock-gate latch; follows its enable in the low phase, checked through the flops it clocks"
  } else {
    set reason "lockup latch of the stitch, no RTL register; holds no state across a capture"
  }
  puts $listing "$name $cell $reason"
}
close $listing
set gates [llength [lsearch -all -index 1 $latches *lgcp*]]
puts "not paired: [llength $unloaded] flops outside the chains, [expr {[llength $latches] - $gates}] lockup latches,\
  $gates clock-gate latches ($out/not_paired.txt)"

# The RTL run gives the expected state, the netlist run the unloaded one
set common [list +patterns=$patterns +seed=$seed]
set runs [list \
  rtl [concat [dict get $options cells] [dict get $options srams] [dict get $options rtl] \
         [list $out/capture_design.sv $out/rtl_model.sv] [dict get $options benches]] \
  netlist [concat [dict get $options cells] [dict get $options srams] [dict get $options netlists] \
             [list $out/capture_design.sv $out/netlist_model.sv] [dict get $options benches]]]
set total 0.0
foreach {model files} $runs {
  file mkdir $out/$model
  file delete $out/$model/state.txt $out/$model/outputs.txt
  write_file_list $out/$model/files.f $files
  set log $out/$model/run.log
  set seconds [simulate capture_tb $out/$model/files.f $log \
    [concat $common +state=$out/$model/state.txt +outputs=$out/$model/outputs.txt] 1800]
  foreach line [lrange [log_lines $log {^ERROR}] 0 19] {
    puts "  $line"
  }
  set line [verdict $log RUN]
  if {$seconds < 0 || ![string match "RUN PASS*" $line]} {
    fail "the $model run did not finish ([expr {$line eq "" ? "no verdict in $log" : $line}])"
  }
  puts "$model: $line ($seconds s)"
  set total [expr {$total + $seconds}]
}

# State lines: pattern, chain, then the loaded and the captured bits with position 0 last
proc read_state {path} {
  set state [dict create]
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 4} {
      fail "$path: line not understood: $line"
    }
    lassign $line pattern chain loaded captured
    dict set state $pattern $chain [list [string reverse $loaded] [string reverse $captured]]
  }
  close $in
  return $state
}

# Output lines: pattern, port and value
proc read_outputs {path} {
  set outputs [dict create]
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 3} {
      fail "$path: line not understood: $line"
    }
    lassign $line pattern port value
    dict set outputs $pattern $port $value
  }
  close $in
  return $outputs
}

set expected [read_state $out/rtl/state.txt]
set unloaded_state [read_state $out/netlist/state.txt]
set expected_outputs [read_outputs $out/rtl/outputs.txt]
set netlist_outputs [read_outputs $out/netlist/outputs.txt]

# Every flop of every chain, in every pattern. Both runs must have loaded the same bits,
# and some flops must change at the capture edge.
set compared 0
set differing 0
set changed 0
set reports {}
set per_chain [lrepeat 10 0]
set names [dict create]
foreach flop $scanned {
  lassign $flop chain position name
  dict set names $chain $position $name
}
for {set pattern 0} {$pattern < $patterns} {incr pattern} {
  for {set chain 0} {$chain < 10} {incr chain} {
    foreach {label state} [list RTL $expected netlist $unloaded_state] {
      if {![dict exists $state $pattern $chain]} {
        fail "the $label run gave no state for pattern $pattern chain $chain"
      }
    }
    lassign [dict get $expected $pattern $chain] loaded want
    lassign [dict get $unloaded_state $pattern $chain] netlist_loaded got
    set length [lindex $lengths $chain]
    if {[string range $loaded 0 $length-1] ne [string range $netlist_loaded 0 $length-1]} {
      fail "the two runs loaded different bits into chain $chain in pattern $pattern"
    }
    for {set position 0} {$position < $length} {incr position} {
      set expected_bit [string index $want $position]
      set bit [string index $got $position]
      if {$expected_bit ni {0 1}} {
        fail "the RTL gives $expected_bit for [dict get $names $chain $position] in pattern $pattern"
      }
      incr compared
      if {$expected_bit ne [string index $loaded $position]} {
        incr changed
      }
      if {$bit ne $expected_bit} {
        incr differing
        lset per_chain $chain [expr {[lindex $per_chain $chain] + 1}]
        if {[llength $reports] < 20} {
          lappend reports "pattern $pattern chain $chain position $position [dict get $names $chain $position]:\
            unloaded $bit, RTL $expected_bit"
        }
      }
    }
  }
}
puts "flops changed by the capture edge: $changed of $compared ([format %.1f [expr {100.0 * $changed / $compared}]]%)"
if {$changed == 0} {
  fail "no flop changed at the capture edge"
}

# Outputs before the capture edge
set output_bits 0
set output_differing 0
dict for {pattern ports} $expected_outputs {
  dict for {port value} $ports {
    if {![dict exists $netlist_outputs $pattern $port]} {
      fail "the netlist run gave no $port for pattern $pattern"
    }
    set netlist_value [dict get $netlist_outputs $pattern $port]
    incr output_bits [string length $value]
    if {[string first x $value] >= 0 || [string first z $value] >= 0} {
      fail "the RTL gives $port = $value in pattern $pattern"
    }
    if {$netlist_value ne $value} {
      incr output_differing
      if {[llength $reports] < 20} {
        lappend reports "pattern $pattern output $port: netlist $netlist_value, RTL $value"
      }
    }
  }
}
if {[dict size $expected_outputs] != $patterns} {
  fail "the RTL run gave outputs for [dict size $expected_outputs] of $patterns patterns"
}

foreach report $reports {
  puts "  $report"
}
puts "flops differing per chain: $per_chain"
if {$differing || $output_differing} {
  puts "CAPTURE FAIL: $differing of $compared unloaded bits and $output_differing outputs differ from the RTL"
  puts "check-capture FAIL"
  exit 1
}
puts "CAPTURE PASS: $patterns patterns, [llength $scanned] flops each through ten chains and\
  $output_bits output bits equal to the RTL ([format %.0f $total] s)"
puts "check-capture PASS"
