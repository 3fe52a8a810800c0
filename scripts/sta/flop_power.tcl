# Power of one sg13g2_dfrbpq_1 clocked at the core clock with D, RESET_B and Q held high,
# as a timer reads it from the typical Liberty. The CLK pin has an internal_power table
# whose 'when' is this state and one with no 'when'; the clock's slew is set to an index
# of both tables, so the figure shows which of them the timer adds up.
# Environment: LIBERTY, WORK (a scratch folder), TIMER (a name for the report), PERIOD_NS
# (the core clock of the build's constraints).

set netlist $::env(WORK)/flop_probe.v
set stream [open $netlist w]
puts $stream "module flop_probe (input CLK, input D, input RESET_B, output Q);"
puts $stream "  sg13g2_dfrbpq_1 u_flop (.CLK(CLK), .D(D), .RESET_B(RESET_B), .Q(Q));"
puts $stream "endmodule"
close $stream

read_liberty $::env(LIBERTY)
read_verilog $netlist
link_design flop_probe
set period $::env(PERIOD_NS)
create_clock -name clk_core -period $period [get_ports CLK]
set_clock_transition 0.0966 [get_clocks clk_core]
set_load 0.0 [get_ports Q]
set_power_activity -input_ports D -activity 0 -duty 1
set_power_activity -input_ports RESET_B -activity 0 -duty 1
set_power_activity -pins [get_pins u_flop/Q] -activity 0 -duty 1

set megahertz [format %.2f [expr {1000.0 / $period}]]
puts "flop power: $::env(TIMER), sg13g2_dfrbpq_1 at $megahertz MHz ($period ns), CLK slew 0.0966 ns, D RESET_B Q high"
report_power -instances [get_cells u_flop] -digits 9
