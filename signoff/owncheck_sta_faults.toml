# Faults that the own timing and power checks must catch

# Four delay cells between the clk_core port and the root of the top's tree
[[fault]]
name = "owncheck_insertion_clock_detour"
build = "python3 scripts/sta/faults.py delay-clock build/signoff/fmt_top/layout/final.v --count 4"
command = "make check-insertion"
says = "limit 5.10 ns, FAIL"
needs = [
  "build/signoff/fmt_top/layout/final.v",
  "build/signoff/fmt_part/layout/final.v",
  "build/signoff/fmt_top/parasitics/slow_1p08V_125C.spef",
  "build/signoff/fmt_part/parasitics/slow_1p08V_125C.spef",
]

# Every clock gate of both netlists replaced by a buffer
[[fault]]
name = "owncheck_gating_bypassed"
build = "python3 scripts/sta/faults.py bypass-gates build/signoff/fmt_top/layout/final.v && python3 scripts/sta/faults.py bypass-gates build/signoff/fmt_part/layout/final.v"
command = "make check-gating"
says = "limit 90.0%, FAIL"
needs = [
  "build/signoff/fmt_top/layout/final.v",
  "build/signoff/fmt_part/layout/final.v",
]

# The partition's slow parasitics doubled
[[fault]]
name = "owncheck_flat_timing_slow_wires"
build = "python3 scripts/sta/faults.py scale-spef build/signoff/fmt_part/parasitics/slow_1p08V_125C.spef 2"
command = "make -j3 check-flat-timing"
says = "limit 0, FAIL"
needs = [
  "build/signoff/fmt_top/layout/final.v",
  "build/signoff/fmt_part/layout/final.v",
  "build/signoff/fmt_top/parasitics/slow_1p08V_125C.spef",
  "build/signoff/fmt_part/parasitics/slow_1p08V_125C.spef",
  "build/signoff/fmt_top/parasitics/fast_1p32V_m40C.spef",
  "build/signoff/fmt_part/parasitics/fast_1p32V_m40C.spef",
]

# One SRAM's memory enable held high through the idle window
[[fault]]
name = "owncheck_power_sram_enabled_in_idle"
build = "python3 scripts/sta/faults.py sram-enable build/power/idle.vcd build/power/idle.window.txt --top-netlist build/signoff/fmt_top/layout/final.v --part-netlist build/signoff/fmt_part/layout/final.v"
command = "make -j3 check-power"
says = "1 high, FAIL"
needs = [
  "build/power/workload.vcd",
  "build/power/idle.vcd",
  "build/power/two_partitions.vcd",
  "build/signoff/fmt_top/layout/final.v",
  "build/signoff/fmt_part/layout/final.v",
  "build/signoff/fmt_top/parasitics/typ_1p20V_25C.spef",
  "build/signoff/fmt_part/parasitics/typ_1p20V_25C.spef",
]

# The partition's full-load power taken a hundred times over in its grid analysis
[[fault]]
name = "owncheck_ir_partition_power_hundredfold"
build = "make -j3 owncheck-power-files && python3 scripts/sta/faults.py scale-power build/owncheck_sta/power/workload.fmt_part.power 100"
command = "make -j3 check-ir"
says = "0.50% FAIL"
needs = [
  "build/power/workload.vcd",
  "build/power/idle.vcd",
  "build/power/two_partitions.vcd",
  "build/signoff/fmt_top/layout/final.v",
  "build/signoff/fmt_part/layout/final.v",
  "build/signoff/fmt_top/layout/final.def",
  "build/signoff/fmt_part/layout/final.def",
  "build/signoff/fmt_top/parasitics/typ_1p20V_25C.spef",
  "build/signoff/fmt_part/parasitics/typ_1p20V_25C.spef",
]
