# Release 1.3: the 2.2 Gb/s grade's top laid out anew at 7.272 ns from release 1.2's RTL
# with clk_axi from a clock gate, with release 1.0.1's partition rebuilt in its build root
include = ["signoff/fmt_top.limits.toml", "signoff/fmt_top_r13_common.toml"]
design = "designs/fmt_top_r13.json"

[files]
synth = "build/r13/fmt_top/synth.v"
def = "build/r13/fmt_top/11_eco.def"
gds = "build/r13/fmt_top/fmt_top.gds"

# The top drops into release 1.2's place. The table starts at release 1.0.1's routed
# top, whose ports, pins, pin order and outline the ECOs of releases 1.1 and 1.2 kept
# (their [frozen] tables), since those ECO stages are no longer built in main
[frozen]
start = "build/fmt_top/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3's top takes the place of release 1.2's top: same ports, pins, pin order and outline, laid out anew inside; checked against release 1.0.1's routed top, whose ports, pins, pin order and outline release 1.2 kept"

# Carried from release 1.1: the test-mode synchronizer is cleared by the TAP's reset (tck)
# in place of the core's. Test mode is a TAP register cleared by the same reset, so the
# synchronizer's input is low whenever that reset ends.
[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_tap_reset.rst_n"]
to = ["u_clock_reset.u_test_mode_sync.first_stage", "u_clock_reset.u_test_mode_sync.data_out"]
reason = "the TAP's reset clears the test-mode synchronizer, whose input (test mode, a TAP register under the same reset) is low whenever that reset ends"

# The test clock mux of release 1.2 in place of the clock gate, with the same select, must
# fail the bench on its new test of AXI traffic across changes of test mode
[[fault]]
name = "r13_axi_clock_from_test_mux"
build = "patch -s -d build/r13/src -p1 -R < eco/rtl-1.3.patch"
fails = "bench"
