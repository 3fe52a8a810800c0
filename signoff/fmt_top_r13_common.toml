# Sign-off settings of release 1.3's top, which is laid out anew in its own build root:
# those of release 1.0.1's top, with release 1.3's constraints and no register off the
# tree's mean, since the AXI branch now starts at a clock gate

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The hardened partition is release 1.0.1's partition as signed off. The build root's own
# rebuild of it, which the top's flow reads, equals it byte for byte
# (scripts/same_layout.sh). Its timing views are written one corner to a session.
[[macro]]
name = "fmt_part"
lef = "build/fmt_part/fmt_part.lef"
gds = "build/fmt_part/fmt_part.gds"
lib = { slow = "build/fmt_part/fmt_part_slow.lib", typical = "build/fmt_part/fmt_part_typ.lib", fast = "build/fmt_part/fmt_part_fast.lib" }

# Six taps a rail on the TopMetal2 grid: on the northmost and southmost wide stripe of
# each rail at a sixth, half and five sixths of the width
# (build/r13/fmt_top/power_sources.toml)
[power]
# Full load is the sustained window of the workload run, which the run prints
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["TopMetal2", 787.517, 1505.280], ["TopMetal2", 2362.080, 1505.280], ["TopMetal2", 3936.643, 1505.280], ["TopMetal2", 787.517, 55.280], ["TopMetal2", 2362.080, 55.280], ["TopMetal2", 3936.643, 55.280]]
sources.VSS = [["TopMetal2", 787.517, 1530.280], ["TopMetal2", 2362.080, 1530.280], ["TopMetal2", 3936.643, 1530.280], ["TopMetal2", 787.517, 30.280], ["TopMetal2", 2362.080, 30.280], ["TopMetal2", 3936.643, 30.280]]

# The top is over 10,000 cells, so its DRC runs as at a release, without the kit's extra
# rules, which took over 40 minutes on the 7.2 mm2 core. The density rules run on the GDS
# with its fill.
[decks]
extra_rules = false
density = true

[[mode]]
name = "func"
sdc = ["constraints/r13/fmt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/r13/fmt_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/r13/fmt_top_mbist.sdc"]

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

# Scan chains are stitched after placement; the RTL only declares the ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock branch to another"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the byte offset of the word-aligned AXI4-Lite addresses is not decoded"

# BIST status into the TAP's status synchronizers on tck, and the TAP's BIST start bit
# into the start synchronizer of mbist_ctrl on clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.bist_start", "u_loop_buffer.u_collar_high.done", "u_loop_buffer.u_collar_high.fail", "u_loop_buffer.u_collar_low.done", "u_loop_buffer.u_collar_low.fail", "u_mbist_ctrl.active", "u_mbist_ctrl.refused_flag", "u_clock_reset.u_test_mode_sync.data_out", "u_part*.bist_done", "u_part*.bist_fail"]
reason = "two-flop synchronizers in jtag_tap's status path and in mbist_ctrl's start path"

# Test mode bypasses the core and AXI reset synchronizers, so in shift and capture both
# pins clear their registers directly
[[crossing]]
scheme = "other"
from = ["rst_core_n", "axi_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the core and AXI reset synchronizers for scan control, and the tester holds both pins high through shift and capture"

# Reset pins into their reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.u_core_reset.stages"]
modes = ["func", "mbist"]
reason = "rst_core_n enters its own three-stage reset synchronizer, whose test bypass is a kit mux held to the synchronizer by test mode"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_clock_reset.u_axi_reset.stages"]
modes = ["func", "mbist"]
reason = "axi_rst_n enters its own three-stage reset synchronizer, whose test bypass is a kit mux held to the synchronizer by test mode"

# The TAP reset is never bypassed, so this holds in test mode too
[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_clock_reset.u_tap_reset.first_stage", "u_clock_reset.u_tap_reset.rst_n"]
reason = "trst_n clears the TAP's two-stage reset synchronizer at once and is released on tck"

# Unused state codes of the control state machines: every state register is reset to a
# declared state and assigned only declared states, so no input reaches the default arm
[[coverage.exclude]]
module = "axi_regs"
text = ["default: begin"]
reason = "default arm of the transaction state machine, which holds only its nine declared codes; the decode defaults of the same text are reached by the unmapped accesses"

[[coverage.exclude]]
module = "mbist_ctrl"
text = ["default: begin"]
reason = "default arm of the March engine's state machine, which holds only its declared codes"

[[coverage.exclude]]
module = "sequencer"
text = ["default: begin"]
reason = "default arm of the run state machine, which holds only its six declared codes"

[[coverage.exclude]]
module = "tsm_bridge"
text = ["default: begin"]
reason = "default arm of the bridge's state machine, which holds only its declared codes"
