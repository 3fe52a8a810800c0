include = "signoff/fmt_top.limits.toml"
design = "designs/fmt_top.json"

# The locked cells figure is twice the planned 10,000; this ratio holds the netlist to
# 1.5 times the planned size, as the specification intends.
[limits]
size_ratio = 0.75

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[files]
synth = "build/fmt_top/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/fmt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmt_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fmt_top_mbist.sdc"]

# The AXI phase is a core-clock output with the vector stream's budget
[[timing.port]]
name = "axi_phase"
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan and the remaining core-clock ports
[[timing.port]]
name = "*"
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10
