# fmt_top release 1.2 ECO settings: STICKY kept through a core reset and a refused START,
# on release 1.1's routed top. The level's own settings (flow/fmt_top.tcl) come first.

# registers and cells that the change reads, by their RTL names
set func_eco(frozen) {u_axi_regs.sticky_frozen$*}
set func_eco(start) {u_axi_regs.start_pulse$*}
set func_eco(view) {u_axi_regs.view_sticky*}
set func_eco(core_reset) {u_clock_reset.u_core_reset.*}

# Release 1.1's gate of BIST and test mode, whose one load is the sequencer's accept
# term; that cell is a NAND, so the term itself is its inverted copy
set func_eco(accept_hold) eco_start_hold
set func_eco(accept_cells) {sg13g2_nand2_*}

# the new gate, and how far from the pin it drives a free site may be
set func_eco(and_cell) sg13g2_and2_1
set func_eco(window) 40.0
set func_eco(cone_depth) 12

set func_eco(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set func_eco(fill_prefix) ECO2_FILLER_
