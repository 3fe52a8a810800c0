Release 1.1: sign-off runs
==========================

The release was signed off with ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone
of the repository at commit 0c838df, with an empty build folder and an environment of
only ``PATH`` and ``HOME``. It built the partition and release 1.0.1's top from the RTL to
filled GDS, applied the patch, resynthesized the patched RTL, ran the ECO stage on the
routed top and built the ECO's views and GDS. It then ran the sign-off command on the
partition, on release 1.0.1's top and on the ECO, and then the ECO's equivalence and the
project's own checks on the ECO's layout. It took 109 minutes 28 seconds and ended with
exit status 0. ``make handoff`` then wrote the hand-off folder from the same build in
12 seconds (28 files, 353,309,451 bytes).

The ECO stage gave the same layout as the ``--record`` run behind ``runs/signoff.csv``
and the trials before it: the same three gates at the same places, the same ten nets
routed again, and the same close view (``runs/fmt_top_eco-change.png``, byte for byte).

Partition
---------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        63 of 63 items passed, 100 s
  PASS  mutants      2 of 2 items passed, 205 s
  PASS  ir           2 of 2 items passed, 211 s
  PASS  drc          3 of 3 items passed, 361 s
  PASS  faults       6 of 6 items passed, 747 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fmt_part: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal release 1.0.1's: setup +0.801 ns, hold +0.154 ns, 14,537 cells,
48.431 mW, IR 1.26 mV (0.105%), die 841,481 um2.

Release 1.0.1's top
-------------------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        72 of 72 items passed, 196 s
  PASS  mutants      2 of 2 items passed, 866 s
  PASS  drc          3 of 3 items passed, 1172 s
  PASS  faults       6 of 6 items passed, 436 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS fmt_top: 32 passed; not applicable: frozen, rebuilt

Its figures equal release 1.0.1's release run: setup +0.409 ns, hold +0.116 ns, IR
0.787% at ``u_part0``'s pins, mutants 26 of 30 and 17 of 20.

The ECO
-------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 33 s
  PASS  crossings    12 of 12 items passed, 40 s
  PASS  slack        72 of 72 items passed, 102 s
  PASS  frozen       6 of 6 items passed, 160 s
  PASS  bench        16 of 16 items passed, 173 s
  PASS  ir           2 of 2 items passed, 515 s
  PASS  lvs          11 of 11 items passed, 856 s
  PASS  mutants      2 of 2 items passed, 867 s
  PASS  drc          3 of 3 items passed, 1185 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       2 of 2 items passed, 65 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS fmt_top_eco: 33 passed; not applicable: rebuilt

From its report: ``frozen`` 0 changes of ports, pins, pin order, outline, placement and
clock tree; goals ``cells_added`` 3 (at most 16), ``cells_removed`` 0 (at most 8),
``cells_moved`` 0 (at most 0), ``nets_rerouted`` 11 (at most 20), with ``cells_resized``
0; ``equiv`` 1,456 of 1,456 registers' next states and 620 of 620 outputs proved equal to
the resynthesized patched RTL; mutants 26 of 30 (all) and 18 of 20 (control); the two
faults caught by the new runs::

  eco_stop_request_without_test_mode | caught by bench:run/test=test_mode: BENCH FAIL, after: ERROR at cycle 1359 (16899168): ser_ outputs differ from the model ...
  eco_test_mode_sync_cleared_by_core_reset | caught by bench:run/test=test_mode_reset: BENCH FAIL, after: ERROR at cycle 966 (10375736): register 3c reads 00000000, expected 00000002 ...

Setup +0.409 ns, hold +0.116 ns (shift, fast), port skew 0.334 ns, IR 9.45 / 9.44 mV
(0.787%) at ``u_part0``'s pins, 217.54 mW, cell area 193,814 um2, die 7,315,551 um2.
The crossing of the TAP's reset into the test-mode synchronizer is listed in the ECO's
configuration as a reset crossing with its reason. The top's DRC ran with the density
rules and without the kit's extra rules, as at release 1.0.1.

Own checks on the ECO's layout
------------------------------

::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...
  check-xprop PASS: no control output of fmt_top is unknown after reset, on the RTL and the netlist
  SCAN PASS: all 10 chains shift with their recorded lengths
  CAPTURE PASS: 32 patterns, 11916 flops each through ten chains and 19808 output bits equal to the RTL
  check-bist PASS: ten done flags and no fail when clean, each planted stuck cell reported on its own SRAM alone, ...
  activity PASS: workload, idle, two_partitions dumped for power
  insertion: maximum 4.452 ns, limit 5.10 ns, PASS
  gating: 11268 of 12015 flops behind clock gates, 93.8%, limit 90.0%, PASS
  flat timing: 0 negative figures in 6 mode and corner pairs, limit 0, PASS
  power: idle standard-cell power 3.4% of full load, limit 15%, PASS
  power: two partitions 51.0% of full load, limit 65%, PASS
  ir: VDD both levels workload: partition pins 0.662% at u_part0/VDD (573.8, 383.7) + partition 0.085% = 0.747% (top alone 0.662%), at 1.25x 0.934%, plan 1.75%, limit 2.00%, PASS
  check_outline: fmt_top DEF passed
  check_outline: fmt_top GDS and LEF passed

The reset check ran on the partition's synthesized netlist and the ECO's routed netlist,
the capture check against the patched RTL, and the activity runs with the patched
testbench. The own checks of release 1.0.1's top were not part of this run; they stand
from release 1.0.1.
