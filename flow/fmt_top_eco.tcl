# fmt_top release 1.1 ECO settings: no pattern in test mode, on release 1.0.1's routed
# top. The level's own settings (flow/fmt_top.tcl) come first.

# registers that the change reads, by their RTL names
set func_eco(test_mode) {u_clock_reset.u_test_mode_sync.data_out$*}
set func_eco(tap_reset) {u_clock_reset.u_tap_reset.rst_n$*}
set func_eco(stop) {u_axi_regs.stop_pulse$*}
set func_eco(bist_active) {u_mbist_ctrl.active$*}

# the test-mode synchronizer, whose clear moves to the TAP's reset
set func_eco(sync_registers) {u_clock_reset.u_test_mode_sync.*}

# registers whose logic the new terms enter
set func_eco(sequencer) {u_sequencer.*}
set func_eco(refusal) {u_axi_regs.events_held?0?$* u_axi_regs.view_start_refused$*}

# new gates, and how far from the pin they drive a free site may be
set func_eco(or_cell) sg13g2_or2_1
set func_eco(nor_cell) sg13g2_nor2_1
set func_eco(window) 40.0
set func_eco(cone_depth) 12

# Nets whose routes ended at a pin that moves to another net, and the nets that gain a
# pin, are routed again. The rest keep their wires.
set func_eco(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set func_eco(fill_prefix) ECO_FILLER_
