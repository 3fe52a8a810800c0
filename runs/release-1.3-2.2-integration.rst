Releases 1.3 and 2.2: figures of the integration notes
======================================================

The integration notes' layout tables and their figures of clock arrival, insertion,
clock to output, scan chains and IR drop were release 1.0.1's, whose top neither
hand-off folder carries. They were taken again from the routed tops of releases 1.3 and
2.2 and the partitions beside them, in one build folder that started empty, at commit
c5865c4. No layout setting changed since the tops were signed off at ed11307, and the
``record`` check of both top runs below passed (23 of 23 items each) against the rows
that the earlier runs wrote in ``runs/signoff.csv``: the same setup slack (+0.759 and
+0.022 ns), hold slack, power, cell area and wire length.

What ran
--------

* Both grades' layouts from the RTL (``make -j 2 gds-part views-part gds-top views-top
  r13-layout grade-layout r22-layout``): the partitions, release 1.0.1's top, the spare
  base and the roots ``build/r13`` and ``build/2g5r22``, in 25 minutes.
* ``signoff run signoff/fmt_part_2g5.toml -j 4``: SIGNOFF PASS, 32 passed; N/A rebuilt,
  levels.
* ``signoff run signoff/fmt_part.toml -j 4``: SIGNOFF PASS, 31 passed; N/A frozen,
  rebuilt, levels (the second run, below).
* ``signoff run signoff/fmt_top_r13.toml -j 4``: SIGNOFF PASS, 33 passed; N/A rebuilt.
* ``signoff run signoff/fmt_top_2g5_r22.toml -j 4``: SIGNOFF PASS, 33 passed; N/A
  rebuilt.
* ``make r13-signoff-scripts``: exit 0. The rebuilt partition equals ``build/fmt_part``,
  the top is EQUIVALENT to its copy's RTL (scan_en 0), and every own check passed.
* ``make r22-signoff-scripts``: exit 0. The rebuilt partition equals
  ``build/2g5/fmt_part``, the top is EQUIVALENT (scan_en 0), and every own check passed.
* ``make r13-view-check-top r22-view-check-top``: PASS at all three corners of both tops.
* ``make layout-facts``: both facts files written; their tables are the same line for
  line.

The first run of ``fmt_part`` ended in SIGNOFF FAIL at ``faults`` (30 passed): the fault
``owncheck_ir_partition_power_hundredfold`` found no activity window
(``build/power/workload.window.txt``), because the activity runs had not been made in
that build folder before the sign-off command copied it. ``make signoff`` runs ``make
activity`` first; this hand-made sequence did not. After ``make activity`` the second
run passed with every check judged. The sign-off configurations of release 1.0.1's top
and of the spare base's top (``fmt_top``, ``fmt_top_2g5``) were not run here.

Between the layout run and the sign-off runs, commit c5865c4 changed a comment of both
new tops' constraints (the AXI ports' comment named the test clock mux). Synthesis of
both tops and the stages that read the constraints, from global placement on, ran again;
the runs above are all on the layouts of c5865c4.

Clock table
-----------

From ``report.json`` of each top run (``clock_arrival_CLOCK_func_CORNER_ns``), from the
own check's list of every clock sink (``owncheck_sta/insertion.tsv`` of each root; the
``ser_`` row is the least and greatest of the 576 ``u_output_stage.ser_`` registers) and
from the view checks (``fmt_top/view_check/CORNER.txt``, the view column)::

  release 1.3  clk_core mean 3.957 / 2.392 / 1.534 ns, clk_axi mean 2.642 / 1.595 / 1.020 ns
               ser_ registers 4.156 to 4.347 ns, AXI registers 2.744 to 2.806 ns, largest 4.771 ns
               ser_drive[0] max 5.395 / 3.297 / 2.150, min 4.847 / 2.966 / 1.937 ns
               view against layout: 7.2, 1.9 and 1.2 ps at most
  release 2.2  clk_core mean 3.717 / 2.328 / 1.573 ns, clk_axi mean 2.718 / 1.736 / 1.206 ns
               ser_ registers 3.702 to 4.062 ns, AXI registers 2.817 to 2.880 ns, largest 4.766 ns
               ser_drive[0] max 4.875 / 3.066 / 2.081, min 4.373 / 2.754 / 1.874 ns
               view against layout: 5.8, 2.2 and 2.2 ps at most

The corners are slow, typical and fast. Release 1.0.1's notes gave a mean of 3.645 ns,
``ser_`` registers at 4.19 to 4.41 ns and a largest insertion of 4.452 ns.

IR drop
-------

From the ``ir`` check of each run and from ``check-ir``::

  fmt_top_r13       VDD 0.787% VSS 0.787% (at most 0.9), 217.3 mW
  fmt_part          VDD 0.105% VSS 0.055% (at most 0.5), 48.43 mW
  fmt_top_2g5_r22   VDD 0.892% VSS 0.892% (at most 1.1), 246.6 mW
  fmt_part_2g5      VDD 0.138% VSS 0.058% (at most 0.3), 54.85 mW
  check-ir 1.3      top 0.657% / 0.648% at 187.6 mW, partition 0.082% / 0.069% at 41.9 mW,
                    both at 1.25x 0.924% / 0.896%
  check-ir 2.2      top 0.744% / 0.733% at 212.8 mW, partition 0.084% / 0.071% at 47.4 mW,
                    both at 1.25x 1.036% / 1.005%

The sign-off sums at 1.25 times are (top + partition) x 1.25: 1.116% / 1.052% in release
1.3 and 1.288% / 1.187% in release 2.2.

Layout facts
------------

``make layout-facts`` now reads the two new build roots, where it read release 1.0.1's,
and a new part gives each layer's lowest supply shape above the south edge. Against
release 1.0.1's facts, the only table that changed is the scan chains': chain 0 has two
lockup latches where it had three. Every outline, pin window, single pin, supply pin,
tap and obstruction is unchanged, and so are the chain lengths (longest 1,321 flops). The
lowest shapes equal the figures that the notes gave from release 1.0.1's record:
TopMetal1 at 3.15 um, Metal5 at 3.47 um, Metal1 at 3.56 um, TopMetal2 at 4.28 um, and
the lowest cell at 3.78 um.
