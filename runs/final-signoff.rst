Final sign-off run
==================

``make signoff SIGNOFF_ARGS=--record`` at commit 47f045a rebuilt both levels to GDS (no
stage had changed since the IR fix), ran the sign-off command on the partition and then
the top, and then the project's own checks. It took 59 minutes on 8 threads, most of it
the two sign-off runs (about 22 and 15 minutes) and the flat power and IR analysis.

Both levels end SIGNOFF OPEN: every check passes but the partition's control mutants,
which stand in ``signoff/pending`` with their figure, and the top's ``levels`` check,
which is open because the partition's run is. Every own check passes.

Sign-off command
----------------

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  placement    3 of 3 items passed, 15 s
  PASS  grid         7 of 7 items passed, 24 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  antenna      1 of 1 items passed, 38 s
  PASS  equiv        6 of 6 items passed, 170 s
  PASS  macros       7 of 7 items passed, 176 s
  PASS  bench        13 of 13 items passed, 179 s
  PASS  coverage     3 of 3 items passed, 180 s
  PASS  parasitics   3 of 3 items passed, 206 s
  PASS  electrical   28 of 28 items passed, 208 s
  PASS  corners      15 of 15 items passed, 210 s
  PASS  crossings    4 of 4 items passed, 210 s
  PASS  slack        63 of 63 items passed, 212 s
  PASS  routing      6 of 6 items passed, 240 s
  PASS  rtl          6 of 6 items passed, 504 s
  PASS  lvs          10 of 10 items passed, 541 s
  PASS  power        3 of 3 items passed, 574 s
  PASS  gatesim      20 of 20 items passed, 576 s
  PASS  exceptions   3 of 3 items passed, 596 s
  PASS  constrained  26 of 26 items passed, 597 s
  PASS  clocks       15 of 15 items passed, 597 s
  PASS  sdc          29 of 29 items passed, 598 s
  PASS  ir           2 of 2 items passed, 611 s
  OPEN  mutants      1 of 2 items passed, 672 s
  PASS  drc          3 of 3 items passed, 1151 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        the design's goal.claimed (137.5) is not judged; this run gives 137.51; no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN fmt_part (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 2 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  structure    7 of 7 items passed, 17 s
  PASS  crossings    8 of 8 items passed, 39 s
  PASS  equiv        6 of 6 items passed, 67 s
  PASS  placement    3 of 3 items passed, 120 s
  PASS  rtl          6 of 6 items passed, 126 s
  PASS  bench        14 of 14 items passed, 134 s
  PASS  antenna      1 of 1 items passed, 136 s
  PASS  parasitics   3 of 3 items passed, 149 s
  PASS  electrical   28 of 28 items passed, 152 s
  PASS  slack        72 of 72 items passed, 154 s
  PASS  grid         7 of 7 items passed, 155 s
  PASS  corners      15 of 15 items passed, 161 s
  PASS  coverage     7 of 7 items passed, 162 s
  PASS  exceptions   3 of 3 items passed, 279 s
  PASS  clocks       30 of 30 items passed, 279 s
  PASS  constrained  26 of 26 items passed, 279 s
  PASS  gatesim      20 of 20 items passed, 284 s
  PASS  sdc          30 of 30 items passed, 288 s
  PASS  macros       11 of 11 items passed, 291 s
  PASS  power        4 of 4 items passed, 342 s
  PASS  routing      6 of 6 items passed, 342 s
  PASS  ir           2 of 2 items passed, 510 s
  PASS  drc          3 of 3 items passed, 863 s
  PASS  lvs          11 of 11 items passed, 868 s
  PASS  mutants      2 of 2 items passed, 939 s
  OPEN  levels       0 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN fmt_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Own checks
----------

::

    XPROP PASS: every control output known from 150.0 ns to 3665.1 ns (0.1 s)
    XPROP PASS: every control output known from 150.0 ns to 3665.1 ns (0.2 s)
    XPROP PASS: every control output known from 150.0 ns to 3708.7 ns (0.2 s)
  SCAN PASS: all 10 chains shift with their recorded lengths (5.7 s)
  activity PASS: workload, idle, two_partitions dumped for power
  check-bist PASS: ten done flags and no fail when clean, and each planted stuck cell reported on its own SRAM alone (10 s)
  check-scan PASS
  check-xprop PASS: no control output of fmt_top is unknown after reset, on the RTL and the netlist
  clean  BIST PASS: fail field 0000000000, done field 1111111111                0.8 s
  flat timing: func   fast  setup WNS    2.233 TNS     0.000, hold WNS    0.133 TNS     0.000 ns
  flat timing: func   slow  setup WNS    0.515 TNS     0.000, hold WNS    0.428 TNS     0.000 ns
  flat timing: mbist  fast  setup WNS    2.233 TNS     0.000, hold WNS    0.133 TNS     0.000 ns
  flat timing: mbist  slow  setup WNS    0.515 TNS     0.000, hold WNS    0.428 TNS     0.000 ns
  flat timing: shift  fast  setup WNS    4.632 TNS     0.000, hold WNS    0.085 TNS     0.000 ns
  flat timing: shift  slow  setup WNS    4.353 TNS     0.000, hold WNS    0.396 TNS     0.000 ns
  gating: 11269 of 12015 flops behind clock gates, 93.8%, limit 90.0%, PASS
  insertion: clk_axi 322 sinks, min 3.120, median 3.182, mean 3.176, max 3.224 ns at u_axi_regs.tsm_rdata[57]$_DFFE_PP0P_/CLK
  insertion: clk_core 11633 sinks, min 1.473, median 3.921, mean 3.899, max 4.664 ns at scan_lockup_5/GATE_N
  insertion: maximum 4.664 ns, limit 5.10 ns, PASS
  ir: VDD both levels at 1.25x full load 0.368%, limit 2.00% (budget 1.75%), PASS
  ir: VSS both levels at 1.25x full load 0.430%, limit 2.00% (budget 1.75%), PASS
  power: idle                  6.029      6.027      0.002      2.543     100.0%
  power: idle standard-cell power 3.9% of full load, limit 15%, PASS
  power: two partitions 52.0% of full load, limit 65%, PASS
  power: two_partitions      113.957     82.275     31.682     16.117     100.0%
  sram0  BIST PASS: fail field 0000000001, done field 1111111111                0.9 s
  sram1  BIST PASS: fail field 0000000010, done field 1111111111                0.9 s
  sram2  BIST PASS: fail field 0000000100, done field 1111111111                1.0 s
  sram3  BIST PASS: fail field 0000001000, done field 1111111111                0.9 s
  sram4  BIST PASS: fail field 0000010000, done field 1111111111                0.9 s
  sram5  BIST PASS: fail field 0000100000, done field 1111111111                0.8 s
  sram6  BIST PASS: fail field 0001000000, done field 1111111111                0.9 s
  sram7  BIST PASS: fail field 0010000000, done field 1111111111                0.8 s
  sram8  BIST PASS: fail field 0100000000, done field 1111111111                0.9 s
  sram9  BIST PASS: fail field 1000000000, done field 1111111111                0.9 s

Not run in this record: the top's DRC with the kit's extra rules (``[decks]
extra_rules = false`` at the top, as a release run of over 10,000 cells has it), the
density rules at either level, and the stricter antenna deck on the final top GDS.
