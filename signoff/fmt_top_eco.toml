# Release 1.1: the functional ECO of release 1.0.1's routed top (no pattern in test mode)
include = ["signoff/fmt_top.limits.toml", "signoff/fmt_top_common.toml"]
design = "designs/fmt_top_eco.json"

# The patched RTL resynthesized is the reference of the ECO's netlist
[files]
synth = "build/eco/fmt_top/synth.v"
def = "build/eco/fmt_top/12_eco.def"
gds = "build/eco/fmt_top/fmt_top.gds"

# The ECO starts from release 1.0.1's routed top and only adds gates in free sites
[frozen]
start = "build/fmt_top/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO on release 1.0.1's routed top: new gates go into free sites beside the logic they change, and no start cell, pin or clock tree cell moves"

# The test-mode synchronizer is cleared by the TAP's reset (tck) in place of the core's.
# Test mode is a TAP register cleared by the same reset, so the synchronizer's input is
# low whenever that reset ends, and its release needs no synchronizing into clk_core.
[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_tap_reset.rst_n"]
to = ["u_clock_reset.u_test_mode_sync.first_stage", "u_clock_reset.u_test_mode_sync.data_out"]
reason = "the TAP's reset clears the test-mode synchronizer, whose input (test mode, a TAP register under the same reset) is low whenever that reset ends"

# Goals from the plan of the change: three gates (the stop request, the accept term and
# the refusal), at most five more cells for antenna diodes or hold buffers, and the fill
# cells under the new gates (at most two under each) cleared and the gaps refilled with
# at most eight pieces. Ten nets change their pins (the three new ones, test mode, the
# TAP reset, STOP, the BIST signal and its two copies that lose a pin, and the core reset
# copy that leaves the synchronizer); the router may move as many neighbours again.
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# Faults of the change in the patched copy: each half of the patch left out must fail a
# run of the testbench
[[fault]]
name = "eco_stop_request_without_test_mode"
build = "sed -i 's/ | ~axi_rst_n | test_mode;/ | ~axi_rst_n;/' build/eco/src/rtl/top/sequencer.sv"
fails = "bench"

[[fault]]
name = "eco_test_mode_sync_cleared_by_core_reset"
build = "sed -i 's/[.]rst_n(tap_rst_n),/.rst_n(core_rst_n),/' build/eco/src/rtl/top/clock_reset.sv"
fails = "bench"
