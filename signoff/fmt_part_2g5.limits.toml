# Channel partition (fmt_part) of the 2.5 Gb/s speed grade: two formatter channels,
# hardened once and placed four times at the top. Function, SRAMs, merge window and
# outline are those of the 2.2 Gb/s grade; the core clock is 156.25 MHz.
kind = "block"
kit = "ihp-sg13g2"
cells = 14000                  # planned cells, as the 2.2 Gb/s grade; the size check allows 1.5 times this

[limits]
ir_drop_pct = 0.3              # partition share of 2% at 1.25x full load: 0.3 + 1.1 at 1x is 1.75% at 1.25x

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 6.4                # 156.25 MHz: 16 slices a cycle give 2.5 Gb/s per mask
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
period_ns = 6.4                # any other clock of these modes runs at the core rate
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz, as the 2.2 Gb/s grade
uncertainty_ns = [0.05, 0.22]

# the 2.2 Gb/s grade's outline: 52% starting utilization at 1.6:1 on whole rows and sites
[[goal]]
figure = "die_area_um2"
max = 841500                   # 1153.44 x 729.54 um
