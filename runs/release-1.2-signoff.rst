Release 1.2: sign-off runs
==========================

The release was signed off with ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone
of the repository at commit 770d6ef, with an empty build folder and an environment of
only ``PATH`` and ``HOME``. It built the partition and release 1.0.1's top from the RTL to
filled GDS, made release 1.1's patched copy and ECO on that top, then release 1.2's
twice-patched copy, its resynthesis and its ECO on release 1.1's routed top, with the
views and GDS of each. It then ran the sign-off command on the partition, on release
1.0.1's top, on release 1.1's and on release 1.2's, and then both ECO equivalences and
the project's own checks on release 1.2's layout. It took 152 minutes 58 seconds and
ended with exit status 0; the three top fills (about 15 minutes each, on one core) and
the fourth configuration account for most of the time above release 1.1's 109 minutes.
``make handoff`` then wrote the hand-off folder from the same build in 24 seconds
(28 files, 353,317,372 bytes). CI (``.ci/run``, empty HOME) passed at afbd806 in 12
minutes 4 seconds beside this run, at a lower priority.

Both ECO stages gave the same layouts as the working build: release 1.2's ``13_eco``
DEF has the same components and nets, byte for byte, as the one behind the ``--record``
run (``runs/signoff.csv``) and the close view.

Partition
---------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        63 of 63 items passed, 139 s
  PASS  mutants      2 of 2 items passed, 193 s
  PASS  ir           2 of 2 items passed, 193 s
  PASS  drc          3 of 3 items passed, 346 s
  PASS  faults       6 of 6 items passed, 800 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fmt_part: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal release 1.0.1's: setup +0.801 ns, hold +0.154 ns, 48.431 mW, IR 0.105%,
mutants 100% and 75%, die 841,481 um2.

Release 1.0.1's top and release 1.1's top
-----------------------------------------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        72 of 72 items passed, 186 s
  PASS  mutants      2 of 2 items passed, 914 s
  PASS  drc          3 of 3 items passed, 1302 s
  PASS  faults       6 of 6 items passed, 429 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS fmt_top: 32 passed; not applicable: frozen, rebuilt

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 127 s
  PASS  bench        16 of 16 items passed, 129 s
  PASS  frozen       6 of 6 items passed, 170 s
  PASS  mutants      2 of 2 items passed, 913 s
  PASS  drc          3 of 3 items passed, 1261 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       2 of 2 items passed, 125 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS fmt_top_eco: 33 passed; not applicable: rebuilt

Both equal their figures of release 1.1's release run: setup +0.409 ns, hold +0.116 ns,
IR 0.787% at ``u_part0``'s pins, mutants 26 of 30 and 17 of 20 (1.0.1's top) and 26 of
30 and 18 of 20 (1.1's), 1.1's ECO 3 cells added and 11 nets rerouted. Release 1.1's
configuration, patches and build root are as released, and its lock passes with
``tb/`` as released.

Release 1.2's top
-----------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  equiv        6 of 6 items passed, 12 s
  PASS  crossings    12 of 12 items passed, 44 s
  PASS  rtl          6 of 6 items passed, 96 s
  PASS  frozen       6 of 6 items passed, 151 s
  PASS  bench        16 of 16 items passed, 192 s
  PASS  slack        72 of 72 items passed, 204 s
  PASS  gatesim      24 of 24 items passed, 220 s
  PASS  coverage     7 of 7 items passed, 290 s
  PASS  ir           2 of 2 items passed, 468 s
  PASS  lvs          11 of 11 items passed, 852 s
  PASS  mutants      2 of 2 items passed, 892 s
  PASS  drc          3 of 3 items passed, 1219 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       2 of 2 items passed, 145 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS fmt_top_eco2: 33 passed; not applicable: rebuilt

From its report: ``frozen`` 0 changes of ports, pins, pin order, outline, placement and
clock tree against release 1.1's routed top; goals ``cells_added`` 1 (at most 6),
``cells_removed`` 0 (at most 0), ``cells_resized`` 0 (at most 0), ``cells_moved`` 0 (at
most 0), ``nets_rerouted`` 6 (at most 12); ``equiv`` 1,456 of 1,456 registers' next
states and 620 of 620 outputs proved equal to the resynthesized twice-patched RTL;
mutants 26 of 30 (86.7%, all) and 19 of 20 (95%, control); both faults caught by
``reset_core``. Setup +0.409 ns, hold +0.116 ns (shift, fast), port skew 0.334 ns, IR
9.448 mV (0.787%) at ``u_part0``'s pins, 217.541 mW, cell area 193,823 um2, die
7,315,551 um2. The crossing of the TAP's reset into the test-mode synchronizer is listed
as in release 1.1. The top's DRC ran with the density rules and without the kit's extra
rules.

Own checks on release 1.2's layout
----------------------------------

::

  Verdict: EQUIVALENT (exit 0): ...                     (make equiv-eco, release 1.1's netlist)
  Verdict: EQUIVALENT (exit 0): ...                     (make equiv-eco2, release 1.2's netlist)
  check-xprop PASS: no control output of fmt_top is unknown after reset, on the RTL and the netlist
  SCAN PASS: all 10 chains shift with their recorded lengths (5.2 s)
  CAPTURE PASS: 32 patterns, 11916 flops each through ten chains and 19808 output bits equal to the RTL (6 s)
  check-bist PASS: ten done flags and no fail when clean, each planted stuck cell reported on its own SRAM alone, ...
  activity PASS: workload, idle, two_partitions dumped for power
  insertion: maximum 4.452 ns, limit 5.10 ns, PASS
  gating: 11268 of 12015 flops behind clock gates, 93.8%, limit 90.0%, PASS
  flat timing: 0 negative figures in 6 mode and corner pairs, limit 0, PASS
  power: idle standard-cell power 3.4% of full load, limit 15%, PASS
  power: two partitions 51.0% of full load, limit 65%, PASS
  ir: VDD both levels workload: partition pins 0.662% at u_part0/VDD (573.8, 383.7) + partition 0.085% = 0.747% (top alone 0.662%), at 1.25x 0.934%, plan 1.75%, limit 2.00%, PASS
  ir: VSS both levels workload: partition pins 0.652% at u_part0/VSS (573.8, 383.6) + partition 0.070% = 0.722% (top alone 0.652%), at 1.25x 0.903%, plan 1.75%, limit 2.00%, PASS
  check_outline: fmt_top DEF passed
  check_outline: fmt_top GDS and LEF passed

The reset check ran on the partition's synthesized netlist and release 1.2's routed
netlist, the capture check against the twice-patched RTL, and the activity runs with the
twice-patched bench. Flat timing with the 1.0.1 partitions: +0.407 ns setup (func slow),
+0.107 ns hold (shift fast). The own checks of release 1.0.1's and 1.1's tops were not
part of this run; they stand from their own release runs.
