# Release 2.2 of the 2.5 Gb/s grade: the top laid out anew at 6.4 ns from release 2.1's
# RTL with clk_axi from a clock gate, with the grade's spare cells and the spare base's
# partition rebuilt in its build root
include = ["signoff/fmt_top_2g5.limits.toml", "signoff/fmt_top_2g5_r22_common.toml"]
design = "designs/fmt_top_2g5_r22.json"

[files]
synth = "build/2g5r22/fmt_top/synth.v"
def = "build/2g5r22/fmt_top/11_eco.def"
gds = "build/2g5r22/fmt_top/fmt_top.gds"

# The top drops into release 1.2's place. The table starts at release 1.0.1's routed
# top, whose ports, pins, pin order and outline the ECOs of releases 1.1 and 1.2 kept
# (their [frozen] tables), since those ECO stages are no longer built in main
[frozen]
start = "build/fmt_top/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2's top takes the place of release 1.2's top, as release 2.1's does: same ports, pins, pin order and outline, laid out anew inside; checked against release 1.0.1's routed top, whose ports, pins, pin order and outline release 1.2 kept"

# The test clock mux of release 2.1 in place of the clock gate, with the same select, must
# fail the bench on its new test of AXI traffic across changes of test mode
[[fault]]
name = "r22_axi_clock_from_test_mux"
build = "patch -s -d build/2g5r22/src -p1 -R < eco/rtl-1.3.patch"
fails = "bench"

# The spare check on a spare of the routed top gone under another name, which it must
# report missing
[[fault]]
name = "r22_spare_missing"
build = "sed -i 's/spare_sequencer_05 /renamed_sequencer_05 /g' build/2g5r22/fmt_top/11_eco.def"
command = "python3 scripts/check_spares.py build/2g5r22/fmt_top/11_eco.def --settings flow/2g5r22/fmt_top.tcl --lef ${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
says = "spare_sequencer_05: missing (expected sg13g2_nand2_1)"
needs = ["build/2g5r22/fmt_top/11_eco.def"]
