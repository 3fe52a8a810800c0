# Faults of the project's own simulation checks

# The AXI write response valid loses its reset value
[[fault]]
name = "xprop_bvalid_without_reset"
build = "sed -i '0,/s_axi_bvalid <= 1.b0;/{//d}' rtl/top/axi_regs.sv"
command = "make check-xprop XPROP_RESETS=together"
says = "s_axi_bvalid is unknown"

# A flop of partition chain 0 takes its scan input from two places back, so the chain in
# the netlist is one flop shorter than its record
[[fault]]
name = "scan_flop_bypassed"
build = "tclsh scripts/sim/skip_scan_flop.tcl build/fmt_part/final.v build/fmt_part/scan_chains.txt 0 100"
command = "make check-scan"
says = "the chain file has"

# The SRAM models ignore the planted stuck cell, so no SRAM can report it
[[fault]]
name = "bist_stuck_cell_not_planted"
build = "sed -i 's/stuck = (stuck_sram == number);/stuck = 0;/' tests/sim/models/owncheck_sram.v"
command = "make check-bist"
says = "SRAM 0 not reported"

# A stuck cell in the first loop-buffer SRAM in every run corrupts the workload's vectors
[[fault]]
name = "activity_loop_buffer_stuck_cell"
build = "sed -i 's/stuck_sram = -1;/stuck_sram = 0;/' tests/sim/models/owncheck_sram.v"
command = "make activity"
says = "ACTIVITY FAIL: workload"
