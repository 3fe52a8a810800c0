# Release 2.0: the channel partition of the 2.5 Gb/s grade, laid out anew at 6.4 ns from
# release 1.2's twice-patched RTL
include = "signoff/fmt_part_2g5.limits.toml"
design = "designs/fmt_part_2g5.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[decks]
density = true

[files]
synth = "build/2g5/fmt_part/synth.v"
def = "build/2g5/fmt_part/11_eco.def"
gds = "build/2g5/fmt_part/fmt_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/2g5/fmt_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/2g5/fmt_part_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/2g5/fmt_part_mbist.sdc"]

# Mask outputs take the top's 2.6 ns budget plus 0.3 ns of its wiring
[[timing.port]]
name = "ser_*"
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# The top spends 60% of the 6.4 ns period outside the other ports
[[timing.port]]
name = "*"
input_ns = [0.0, 3.84]
output_ns = [0.0, 3.84]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from the ungated clock to a channel gate's branch"

# Full load is the sustained window of the workload run, which the run prints
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The grade drops into the released partition's place at the top
[frozen]
start = "build/fmt_part/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade's partition takes the place of release 1.0.1's partition under the top: same ports, pins, pin order and outline, laid out anew inside"

# The spare check on a spare of the routed partition resized, which it must report
[[fault]]
name = "spare_resized"
build = "sed -i 's/^\\( *- spare_channels_2_1_00 \\)sg13g2_inv_1 /\\1sg13g2_inv_2 /' build/2g5/fmt_part/11_eco.def"
command = "python3 scripts/check_spares.py build/2g5/fmt_part/11_eco.def --settings flow/2g5/fmt_part.tcl --lef ${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
says = "spare_channels_2_1_00: master sg13g2_inv_2, expected sg13g2_inv_1 (resized)"
needs = ["build/2g5/fmt_part/11_eco.def"]
