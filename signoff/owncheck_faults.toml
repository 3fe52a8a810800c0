# Faults of the project's own simulation checks

# The AXI write response valid loses its reset value
[[fault]]
name = "xprop_bvalid_without_reset"
build = "sed -i '0,/s_axi_bvalid <= 1.b0;/{//d}' rtl/top/axi_regs.sv"
command = "make check-xprop XPROP_RESETS=together"
says = "s_axi_bvalid is unknown"
needs = ["build/fmt_part/synth.v"]

# A flop of partition chain 0 takes its scan input from two places back, so the chain in
# the netlist is one flop shorter than its record
[[fault]]
name = "scan_flop_bypassed"
build = "tclsh scripts/sim/skip_scan_flop.tcl build/fmt_part/final.v build/fmt_part/scan_chains.txt 0 100"
command = "make check-scan"
says = "the chain file has"
needs = ["build/fmt_part/final.v", "build/fmt_top/final.v"]

# The SRAM models ignore the planted stuck cell, so no SRAM can report it
[[fault]]
name = "bist_stuck_cell_not_planted"
build = "sed -i 's/stuck = (stuck_sram == number);/stuck = 0;/' tests/sim/models/owncheck_sram.v"
command = "make check-bist"
says = "SRAM 0 not reported"
needs = ["build/fmt_part/final.v", "build/fmt_top/final.v"]

# A stuck cell in the first loop-buffer SRAM in every run corrupts the workload's vectors
[[fault]]
name = "activity_loop_buffer_stuck_cell"
build = "sed -i 's/stuck_sram = -1;/stuck_sram = 0;/' tests/sim/models/owncheck_sram.v"
command = "make activity"
says = "ACTIVITY FAIL: workload"
needs = ["build/fmt_part/final.v", "build/fmt_top/final.v"]

# The gate before the D pin of a partition's BIST fail flag is stuck at 0. Shift still
# works, so only the capture finds it.
[[fault]]
name = "capture_gate_stuck"
build = "tclsh scripts/sim/force_gate.tcl build/fmt_part/final.v u_collar0.fail 0"
command = "make check-capture"
says = "u_collar0.fail$_DFF_PN0_: unloaded 0, RTL 1"
needs = ["build/fmt_part/final.v", "build/fmt_top/final.v"]

# A partition's first done flag is set without the March's end. Every whole run still
# passes, so only the aborted run finds it.
[[fault]]
name = "bist_done_without_march"
build = "tclsh scripts/sim/force_gate.tcl build/fmt_part/final.v u_collar0.done 1"
command = "make check-bist"
says = "after the abort, expected none"
needs = ["build/fmt_part/final.v", "build/fmt_top/final.v"]

# bist_mode stays high once BIST has run, so A_BIST_EN never falls at any SRAM
[[fault]]
name = "bist_port_never_left"
build = "tclsh scripts/sim/force_gate.tcl build/fmt_top/final.v u_mbist_ctrl.bist_mode 1"
command = "make check-bist"
says = "never left its BIST port"
needs = ["build/fmt_part/final.v", "build/fmt_top/final.v"]
