include = "signoff/fmt_part.limits.toml"
design = "designs/fmt_part.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The loop buffer's SRAM is not in the partition, but its bench builds the whole top
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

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
