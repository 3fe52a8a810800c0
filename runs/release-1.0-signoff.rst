Release 1.0: sign-off runs
==========================

The release was signed off with ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone
of the repository. The first run started at commit 287e19e with an empty build folder,
built both levels from the RTL to filled GDS, and failed one item of the partition's
``faults`` check::

  error owncheck_ir_partition_power_hundredfold: the command fails without the fault:
    make[1]: *** No rule to make target 'build/owncheck_sta/power/workload.fmt_top.power'

The IR check's fault reads the activity dumps of the three runs, and ``make signoff``
built those only after both sign-off runs, so the copy of the project that the sign-off
command made for the fault had none. The earlier fault runs had found dumps left by a
previous build. Commit 952bca6 makes ``make signoff`` run the activity dumps before the
sign-off command. The top's run was stopped, the clone was moved to 952bca6, and ``make
signoff`` was run again there. Every layout stage was up to date by the content of its
inputs, since 952bca6 changed only documents, records and the order of that target, so
the second run signed off the layout that the first had built.

Partition
---------

::

  PASS  slack        63 of 63 items passed, 47 s
  PASS  mutants      2 of 2 items passed, 130 s
  PASS  ir           2 of 2 items passed, 140 s
  PASS  lvs          10 of 10 items passed, 194 s
  PASS  drc          3 of 3 items passed, 256 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  PASS  faults       6 of 6 items passed, 509 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fmt_part: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal those of the recorded run in ``runs/signoff.csv``: setup +0.801 ns,
hold +0.154 ns, 14,537 cells, 48.431 mW, die 841,481 um2.

Top
---

::

  PASS  slack        72 of 72 items passed, 38 s
  PASS  clocks       30 of 30 items passed, 86 s
  PASS  ir           2 of 2 items passed, 300 s
  PASS  mutants      2 of 2 items passed, 496 s
  PASS  lvs          11 of 11 items passed, 566 s
  PASS  drc          3 of 3 items passed, 920 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       6 of 6 items passed, 313 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS fmt_top: 32 passed; not applicable: frozen, rebuilt

Its figures equal the recorded run's: setup +0.641 ns, hold +0.150 ns, 5,470 cells,
217.42 mW with the partitions, die 7,315,551 um2. The top's DRC ran with the density rules
and without the kit's extra rules, as the sign-off command does at a release of over
10,000 cells, and took the partition as a black box, since the partition's run of the
same GDS had passed DRC and LVS.

Hand-off
--------

``make handoff`` on the same build wrote 28 files of 344,380,822 bytes. The head of its
manifest::

  commit: 952bca61edc240e71db0c82adb843ef5b5b19b2a
  work tree: clean
  sign-off verdicts:
    fmt_part: SIGNOFF PASS (release run, version 1.6d, all 18 inputs equal to this commit's)
    fmt_top: SIGNOFF PASS (release run, version 1.6d, all 42 inputs equal to this commit's)
  timing views against the routed layouts:
    fmt_part slow, 26 figures, largest difference 0.0024 ns, limit 0.010 ns, PASS
    fmt_top slow, 30 figures, largest difference 0.0079 ns, limit 0.010 ns, PASS

The project's own checks passed after both runs on the same build (``make signoff``
exited 0 after 41 minutes): reset, scan shift and capture, BIST with the aborted run,
activity, insertion (4.623 ns), gating (93.8%), flat timing (no negative figure in six
mode and corner pairs), power (idle 3.5%, two partitions 51.1%) and IR (both levels at
1.25x 0.705% / 0.711%).
