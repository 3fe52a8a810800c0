include = ["signoff/fmt_top.limits.toml", "signoff/fmt_top_common.toml"]
design = "designs/fmt_top.json"

[files]
synth = "build/fmt_top/synth.v"
def = "build/fmt_top/11_eco.def"
gds = "build/fmt_top/fmt_top.gds"

# Faults of the project's own checks. The copy of the project holds the built files of
# over 1 MB that a check reads only where needs lists them, and each check is kept to
# one thread.

# The AXI write response valid loses its reset value
[[fault]]
name = "xprop_bvalid_without_reset"
build = "sed -i '0,/s_axi_bvalid <= 1.b0;/{//d}' rtl/top/axi_regs.sv"
command = "make check-xprop XPROP_RESETS=together CHECK_SIM_THREADS=1"
says = "s_axi_bvalid is unknown"
needs = ["build/fmt_part/synth.v"]

# A stuck cell in the first loop-buffer SRAM in every run corrupts the workload's vectors
[[fault]]
name = "activity_loop_buffer_stuck_cell"
build = "sed -i 's/stuck_sram = -1;/stuck_sram = 0;/' tests/sim/models/owncheck_sram.v"
command = "make activity CHECK_SIM_THREADS=1"
says = "ACTIVITY FAIL: workload"
needs = ["build/fmt_part/final.v", "build/fmt_top/final.v"]

# Two delay cells between the clk_core port and the root of the top's tree. One cell
# (about 0.5 ns at the slow corner) no longer takes release 1.0.1's 4.45 ns past the
# 5.1 ns limit; their two new nets have no parasitics, which the check tolerates.
[[fault]]
name = "owncheck_insertion_clock_detour"
build = "python3 scripts/sta/faults.py delay-clock build/fmt_top/final.v --count 2"
command = "make check-insertion OWNCHECK_THREADS=1"
says = "limit 5.10 ns, FAIL"
needs = [
  "build/fmt_top/final.v",
  "build/fmt_part/final.v",
  "build/fmt_top/parasitics/slow_1p08V_125C.spef",
  "build/fmt_part/parasitics/slow_1p08V_125C.spef",
]

# Every clock gate of both netlists replaced by a buffer
[[fault]]
name = "owncheck_gating_bypassed"
build = "python3 scripts/sta/faults.py bypass-gates build/fmt_top/final.v && python3 scripts/sta/faults.py bypass-gates build/fmt_part/final.v"
command = "make check-gating OWNCHECK_THREADS=1"
says = "limit 90.0%, FAIL"
needs = ["build/fmt_top/final.v", "build/fmt_part/final.v"]

# One SRAM's memory enable held high through the idle window
[[fault]]
name = "owncheck_power_sram_enabled_in_idle"
build = "python3 scripts/sta/faults.py sram-enable build/power/idle.vcd build/power/idle.window.txt --top-netlist build/fmt_top/final.v --part-netlist build/fmt_part/final.v"
command = "make check-power OWNCHECK_THREADS=1"
says = "1 high, FAIL"
needs = [
  "build/power/workload.vcd",
  "build/power/idle.vcd",
  "build/power/two_partitions.vcd",
  "build/fmt_top/final.v",
  "build/fmt_part/final.v",
  "build/fmt_top/parasitics/typ_1p20V_25C.spef",
  "build/fmt_part/parasitics/typ_1p20V_25C.spef",
]

# bist_mode stays high once BIST has run, so A_BIST_EN never falls at any SRAM
[[fault]]
name = "bist_port_never_left"
build = "tclsh scripts/sim/force_gate.tcl build/fmt_top/final.v u_mbist_ctrl.bist_mode 1"
command = "make check-bist CHECK_SIM_THREADS=1"
says = "never left its BIST port"
needs = ["build/fmt_part/final.v", "build/fmt_top/final.v"]
