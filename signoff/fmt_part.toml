include = "signoff/fmt_part.limits.toml"
design = "designs/fmt_part.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The kit's density rules, on the GDS with its fill
[decks]
density = true

[files]
synth = "build/fmt_part/synth.v"
def = "build/fmt_part/11_eco.def"
gds = "build/fmt_part/fmt_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/fmt_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmt_part_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fmt_part_mbist.sdc"]

# Mask outputs: the top's 2.6 ns budget plus 0.3 ns of its wiring
[[timing.port]]
name = "ser_*"
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# Every other port is registered beside its pin, and the top spends 60% of the period
[[timing.port]]
name = "*"
input_ns = [0.0, 4.363]
output_ns = [0.0, 4.363]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains are stitched after placement; the RTL only declares the ports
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

# Faults of the project's own checks. The copy of the project holds the built files of
# over 1 MB that a check reads only where needs lists them, and each check is kept to
# one thread.

# A flop of partition chain 0 takes its scan input from two places back, so the chain in
# the netlist is one flop shorter than its record
[[fault]]
name = "scan_flop_bypassed"
build = "tclsh scripts/sim/skip_scan_flop.tcl build/fmt_part/final.v build/fmt_part/scan_chains.txt 0 100"
command = "make check-scan CHECK_SIM_THREADS=1"
says = "the chain file has"
needs = ["build/fmt_part/final.v", "build/fmt_top/final.v"]

# The SRAM models ignore the planted stuck cell, so no SRAM can report it
[[fault]]
name = "bist_stuck_cell_not_planted"
build = "sed -i 's/stuck = (stuck_sram == number);/stuck = 0;/' tests/sim/models/owncheck_sram.v"
command = "make check-bist CHECK_SIM_THREADS=1"
says = "SRAM 0 not reported"
needs = ["build/fmt_part/final.v", "build/fmt_top/final.v"]

# The partition's slow parasitics doubled
[[fault]]
name = "owncheck_flat_timing_slow_wires"
build = "python3 scripts/sta/faults.py scale-spef build/fmt_part/parasitics/slow_1p08V_125C.spef 2"
command = "make check-flat-timing OWNCHECK_THREADS=1"
says = "limit 0, FAIL"
needs = [
  "build/fmt_top/final.v",
  "build/fmt_part/final.v",
  "build/fmt_top/parasitics/slow_1p08V_125C.spef",
  "build/fmt_part/parasitics/slow_1p08V_125C.spef",
  "build/fmt_top/parasitics/fast_1p32V_m40C.spef",
  "build/fmt_part/parasitics/fast_1p32V_m40C.spef",
]

# The partition's full-load power taken a hundred times over in its grid analysis
[[fault]]
name = "owncheck_ir_partition_power_hundredfold"
build = "make owncheck-power-files OWNCHECK_THREADS=1 && python3 scripts/sta/faults.py scale-power build/owncheck_sta/power/workload.fmt_part.power 100"
command = "make check-ir OWNCHECK_THREADS=1"
says = "over the 0.50% budget at 1x, FAIL"
needs = [
  "build/power/workload.vcd",
  "build/power/idle.vcd",
  "build/power/two_partitions.vcd",
  "build/fmt_top/final.v",
  "build/fmt_part/final.v",
  "build/fmt_top/parasitics/typ_1p20V_25C.spef",
  "build/fmt_part/parasitics/typ_1p20V_25C.spef",
  "build/fmt_top/11_eco.def",
  "build/fmt_part/11_eco.def",
]

# The gate before the D pin of a partition's BIST fail flag is stuck at 0. Shift still
# works, so only the capture finds it.
[[fault]]
name = "capture_gate_stuck"
build = "tclsh scripts/sim/force_gate.tcl build/fmt_part/final.v u_collar0.fail 0"
command = "make check-capture CHECK_SIM_THREADS=1"
says = "u_collar0.fail$_DFF_PN0_: unloaded 0, RTL 1"
needs = ["build/fmt_part/final.v", "build/fmt_top/final.v"]

# A partition's first done flag is set without the March's end. Every whole run still
# passes, so only the aborted run finds it.
[[fault]]
name = "bist_done_without_march"
build = "tclsh scripts/sim/force_gate.tcl build/fmt_part/final.v u_collar0.done 1"
command = "make check-bist CHECK_SIM_THREADS=1"
says = "after the abort, expected none"
needs = ["build/fmt_part/final.v", "build/fmt_top/final.v"]
