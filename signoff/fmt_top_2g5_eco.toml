# Release 2.1: the metal-only ECO of the 2.5 Gb/s grade's spare base top (an AXI reset
# clears STICKY)
include = ["signoff/fmt_top_2g5.limits.toml", "signoff/fmt_top_2g5_common.toml"]
design = "designs/fmt_top_2g5_eco.json"

# The patched RTL resynthesized is the reference of the ECO's netlist
[files]
synth = "build/2g5eco/fmt_top/synth.v"
def = "build/2g5eco/fmt_top/12_eco.def"
gds = "build/2g5eco/fmt_top/fmt_top.gds"

# The ECO starts from the spare base's routed top and changes metal only: one spare
# inverter and existing gates are rewired, and no cell, fill or clock tree cell moves
[frozen]
start = "build/2g5/fmt_top/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 2.1 is a metal-only ECO of the spare base's routed top: a spare inverter and two gate pins are rewired, and every cell, fill cell and clock tree cell stays as it was"

# Goals from the gate-level patch stated before the ECO is signed off: no cell is added,
# removed, resized or moved. Four nets change their pins (the flag's output, its next
# state, the spare's tie net and the spare's output) and one goes (the inverted flag),
# so five nets change their wires; the router may move as many neighbours again, and two
# more.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

# Release 2.1's bench against the spare base's function: the AXI reset clearing the freeze
# flag again (the spare base's RTL) must fail the bench, and the spare base's routed top in
# place of the ECO's must fail it on the netlist
[[fault]]
name = "eco21_freeze_cleared_by_axi_reset"
build = "sed -i '/if (!rst_n) begin/{n;s/sticky_frozen <= 1.b1;/sticky_frozen <= 1'\"'\"'b0;/}' build/2g5eco/src/rtl/top/axi_regs.sv"
fails = "bench"

[[fault]]
name = "eco21_spare_base_netlist"
build = "cp build/2g5/fmt_top/11_eco.def build/2g5eco/fmt_top/12_eco.def"
fails = "gatesim"
