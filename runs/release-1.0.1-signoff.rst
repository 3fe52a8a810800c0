Release 1.0.1: sign-off runs
============================

The release was signed off with ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone
of the repository at commit a714742, with an empty build folder. It built both levels from
the RTL to filled GDS (the layouts equal, DEF for DEF, those of the ``--record`` runs at
da4b782), ran the sign-off command on the partition and then the top, and then the
project's own checks. It took 60 minutes 36 seconds and ended with exit status 0.
``make handoff`` then wrote the hand-off folder from the same build in 11 seconds.

Partition
---------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        63 of 63 items passed, 111 s
  PASS  ir           2 of 2 items passed, 151 s
  PASS  mutants      2 of 2 items passed, 155 s
  PASS  lvs          10 of 10 items passed, 205 s
  PASS  drc          3 of 3 items passed, 268 s
  PASS  faults       6 of 6 items passed, 554 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fmt_part: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal those of release 1.0 and of the recorded run: setup +0.801 ns, hold
+0.154 ns, 14,537 cells, 48.431 mW, IR 1.263 mV (0.105%), die 841,481 um2. Its layout is
that of 1.0; its GDS differs in the TopMetal2 fill (26.19%).

Top
---

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        72 of 72 items passed, 127 s
  PASS  clocks       30 of 30 items passed, 194 s
  PASS  ir           2 of 2 items passed, 346 s
  PASS  lvs          11 of 11 items passed, 614 s
  PASS  mutants      2 of 2 items passed, 718 s
  PASS  drc          3 of 3 items passed, 960 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       6 of 6 items passed, 400 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS fmt_top: 32 passed; not applicable: frozen, rebuilt

Its figures equal the recorded run's: setup +0.409 ns, hold +0.116 ns, 5,470 cells,
217.54 mW with the partitions, IR 9.448 mV (0.787%) at ``u_part0``'s pins, die
7,315,551 um2. The top's DRC ran with the density rules and without the kit's extra
rules, as the sign-off command does at a release of over 10,000 cells.

Own checks
----------

::

  check-xprop PASS: no control output of fmt_top is unknown after reset, on the RTL and the netlist
  SCAN PASS: all 10 chains shift with their recorded lengths (3.8 s)
  CAPTURE PASS: 32 patterns, 11916 flops each through ten chains and 19808 output bits equal to the RTL (4 s)
  check-bist PASS: ten done flags and no fail when clean, each planted stuck cell reported on its own SRAM alone, and a run aborted by trst_n left no done flag and was followed by a clean one (8 s)
  activity PASS: workload, idle, two_partitions dumped for power
  insertion: maximum 4.452 ns, limit 5.10 ns, PASS
  gating: 11268 of 12015 flops behind clock gates, 93.8%, limit 90.0%, PASS
  flat timing: 0 negative figures in 6 mode and corner pairs, limit 0, PASS
  power: idle standard-cell power 3.4% of full load, limit 15%, PASS
  power: two partitions 51.0% of full load, limit 65%, PASS
  ir: VDD both levels workload: partition pins 0.662% at u_part0/VDD (573.8, 383.7) + partition 0.085% = 0.747% (top alone 0.662%), at 1.25x 0.934%, plan 1.75%, limit 2.00%, PASS
  ir: VSS both levels workload: partition pins 0.652% at u_part0/VSS (573.8, 383.6) + partition 0.070% = 0.722% (top alone 0.652%), at 1.25x 0.903%, plan 1.75%, limit 2.00%, PASS
  check_outline: fmt_part DEF passed
  check_outline: fmt_part GDS and LEF passed
  check_outline: fmt_top DEF passed
  check_outline: fmt_top GDS and LEF passed

Hand-off
--------

::

  manifest: build/handoff/MANIFEST, 28 files, 353284785 bytes, commit a7147426be20
  fmt_part: SIGNOFF PASS (release run, version 1.6d, all 18 inputs equal to this commit's)
  fmt_top: SIGNOFF PASS (release run, version 1.6d, all 42 inputs equal to this commit's)
  view check: fmt_top slow, 30 figures, largest difference 0.0085 ns, limit 0.010 ns, PASS

CI (``.ci/run``) passed on a clean clone of a714742 with an empty HOME in 7 minutes
50 seconds.
