# Capture fault: tclsh force_gate.tcl NETLIST REGISTER VALUE ties the output of the gate
# that drives the D pin of REGISTER (a register bit such as u_collar0.fail) to VALUE

if {[llength $argv] != 3 || [lindex $argv 2] ni {0 1}} {
  error "usage: tclsh force_gate.tcl NETLIST REGISTER 0|1"
}
lassign $argv netlist register value

set in [open $netlist]
set text [read $in]
close $in

# Instance text from its name to the end of its connections
proc instance_block {text start} {
  set end [string first ");" $text $start]
  return [list [string range $text $start $end] $end]
}

# The flop: synthesis adds a suffix for the kind of register to its name
set pattern "\\\\[string map {\[ \\\[ \] \\\] . \\.} $register]\\\$_\\S+ "
if {![regexp -indices -- $pattern $text found]} {
  error "no flop for $register in $netlist"
}
lassign [instance_block $text [lindex $found 0]] flop
if {![regexp {\.D\(\s*([^()]*?)\s*\)} $flop - net]} {
  error "the flop of $register has no D pin"
}

# Its driver is the one instance with an output pin on that net. An escaped name ends
# with a space.
if {[string index $net 0] eq "\\"} {
  append net " "
}
set connection "($net)"
set start 0
set driver ""
while {[set at [string first $connection $text $start]] >= 0} {
  set pin_start [string last "." $text $at]
  set pin [string range $text $pin_start+1 $at-1]
  if {$pin in {X Y Q Q_N L_HI L_LO}} {
    if {$driver ne ""} {
      error "$net has two drivers"
    }
    set driver $at
    set driver_pin $pin
  }
  set start [expr {$at + 1}]
}
if {$driver eq ""} {
  error "no gate drives $net"
}
set window [string range $text [expr {max(0, $driver - 4000)}] $driver]
set headers [regexp -all -inline {\n (\w+) (\\\S+ |\S+) ?\(} $window]
lassign [lrange $headers end-2 end] - cell instance
set instance [string trim $instance]

# The gate's output goes to a net of its own, and the old net is tied
set text [string replace $text $driver [expr {$driver + [string length $connection] - 1}] "(forced_gate_output)"]
set module_end [string first "endmodule" $text $driver]
set text [string replace $text $module_end $module_end+8 "  assign $net = 1'b$value;\n\nendmodule"]
set declarations [string first "\n wire " $text]
set text [string replace $text $declarations $declarations "\n wire forced_gate_output;\n"]

set out [open $netlist w]
puts -nonewline $out $text
close $out
puts "output $driver_pin of $cell $instance now open, and $net, the D input of $register, tied to $value"
