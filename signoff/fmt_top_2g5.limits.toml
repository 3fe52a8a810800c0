# Formatter top level (fmt_top) of the 2.5 Gb/s speed grade, with four fmt_part
# partitions of that grade. Function, SRAMs, ports, outline and supply taps are those of
# the 2.2 Gb/s grade; the core clock is 156.25 MHz and the port budgets are unchanged in
# nanoseconds, since they come from the neighbours' wiring.
kind = "block"
kit = "ihp-sg13g2"
cells = 5500                   # planned top-level cells, as the 2.2 Gb/s grade; the size check allows 1.5 times this

[limits]
ir_drop_pct = 1.1              # top share of 2% at 1.25x full load: 1.1 + 0.3 at 1x is 1.75% at 1.25x;
                               # the top's drop grows with the clock and the partition's is small

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 6.4                # 156.25 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_axi"
modes = ["func", "mbist"]
period_ns = 12.8               # clk_core divided by two
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 50.0               # 20 MHz, asynchronous
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
period_ns = 6.4                # any other clock of these modes runs at the core rate
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

# vector stream from the pattern generator across the die
[[timing.port]]
name = "vec_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# drive, enable, strobe and vernier outputs to the abutting serializers
[[timing.port]]
name = "ser_*"
modes = ["func", "mbist"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "jtag_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[goal]]
figure = "bench_mvectors_per_s"
min = 156.25

# the 2.2 Gb/s grade's outline: four partitions in a row with 30 um channels
[[goal]]
figure = "die_area_um2"
max = 7316000                  # 4724.16 x 1548.54 um
