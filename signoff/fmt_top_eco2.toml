# Release 1.2: the functional ECO of release 1.1's routed top (STICKY kept through a core
# reset and a refused START)
include = ["signoff/fmt_top.limits.toml", "signoff/fmt_top_common.toml"]
design = "designs/fmt_top_eco2.json"

# The twice-patched RTL resynthesized is the reference of the ECO's netlist
[files]
synth = "build/eco2/fmt_top/synth.v"
def = "build/eco2/fmt_top/13_eco.def"
gds = "build/eco2/fmt_top/fmt_top.gds"

# The ECO starts from release 1.1's routed top. One gate goes into a free site beside the
# view's load logic, so the change is not metal-only and base_layers is not kept.
[frozen]
start = "build/eco/fmt_top/12_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is a functional ECO on release 1.1's routed top: one pin moves to an existing net, one new gate goes into a free site beside the logic it changes, and no start cell, pin or clock tree cell moves"

# Carried from release 1.1: the test-mode synchronizer is cleared by the TAP's reset (tck)
# in place of the core's. Test mode is a TAP register cleared by the same reset, so the
# synchronizer's input is low whenever that reset ends.
[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_tap_reset.rst_n"]
to = ["u_clock_reset.u_test_mode_sync.first_stage", "u_clock_reset.u_test_mode_sync.data_out"]
reason = "the TAP's reset clears the test-mode synchronizer, whose input (test mode, a TAP register under the same reset) is low whenever that reset ends"

# Goals from the gate-level patch stated before the ECO ran: the freeze's release moves
# from START to the sequencer's accept term by reconnection, and one AND2 of the freeze
# and the core reset holds the view's load. At most five more cells for antenna diodes
# or hold buffers. Five nets change their pins (START and the accept term, the inverted
# freeze, the core reset copy and the new gate's output); the router may move as many
# neighbours again, and two more.
[[goal]]
figure = "cells_added"
max = 6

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

# Faults of the change in the twice-patched copy: each half left out must fail a run of
# the testbench
[[fault]]
name = "eco2_view_load_not_held_in_core_reset"
build = "sed -i 's/if (!sticky_frozen [&][&] core_rst_n) begin/if (!sticky_frozen) begin/' build/eco2/src/rtl/top/axi_regs.sv"
fails = "bench"

[[fault]]
name = "eco2_freeze_released_by_any_start"
build = "sed -i 's/end else if (start_accepted) begin/end else if (start_pulse) begin/' build/eco2/src/rtl/top/axi_regs.sv"
fails = "bench"
