# fmt_top release 2.1 ECO settings: an AXI reset clears STICKY, on the spare base's routed
# top. The level's own settings (flow/2g5/fmt_top.tcl) come first.

# the freeze flag, which stores its complement after the ECO
set func_eco(frozen) {u_axi_regs.sticky_frozen$*}
set func_eco(scan_pin) SCD

# the spare that inverts the flag's next state
set func_eco(inverter) sg13g2_inv_1
set func_eco(next_net) eco_sticky_frozen_next

set func_eco(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set func_eco(fill_prefix) ECO21_FILLER_
