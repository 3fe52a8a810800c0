Hand-off: timing views against full timing
==========================================

The top had no LEF or Liberty of its own yet, and the partition's views had been checked
only through the top's sign-off, which takes them as given. We wrote a check
(``scripts/handoff/view_check.tcl``) that times a few port paths of a level twice: once
in full on the routed layout, with the constraints and parasitics that the view was
written from, and once through the view alone in a wrapper. It compares the output
arrivals after the clock edge and the setup and hold needs of the inputs, with zero port
delays and no uncertainty on both sides. The view's delay arcs carry no derate, so the
wrapper gets the level's own 5% derates, as the level above would apply its own.

Cause
-----

Every view had been written from the flow's own extraction at nominal capacitance, the
same file for all three corners. Timed instead with sign-off's parasitics (the kit's
rules from the DEF, capacitance 12% higher at the slow corner and 12% lower at the
fast one), the partition's slow view came out early by up to 0.16 ns and the top's by up
to 0.30 ns::

  status_clamp[0]        output_max     2.5972    2.4371   -0.1601
  view check: fmt_part slow, 26 figures, largest difference 0.1601 ns, limit 0.010 ns, FAIL
  s_axi_rdata[0]         output_max     4.4515    4.1524   -0.2991
  view check: fmt_top slow, 30 figures, largest difference 0.2991 ns, limit 0.010 ns, FAIL

The top's sign-off therefore timed the partition boundary with arcs that were too fast
at the slow corner, and a chip would have done the same with the top's views.

Fix
---

The parasitics of each level are now extracted at the three sign-off corners from the
DEF with the kit's rules, as sign-off does (``scripts/handoff/extract.tcl``). Their total
capacitance equals that of sign-off's own files for both levels (the partition's 18,581
nets at the slow corner: 179.165 pF in both). Each corner's view is written from its own
corner's file, in a session that loads that corner alone, from constraints without the
input driving cell. The top's views are written the same way and read the partition's
of the same corner.

============= ========================== ==========================
level, corner largest difference, before largest difference, after
============= ========================== ==========================
fmt_part slow 0.1601 ns                  0.0026 ns
fmt_part typ  0.0436 ns                  0.0012 ns
fmt_part fast 0.0344 ns                  0.0010 ns
fmt_top slow  0.2991 ns                  0.0080 ns
fmt_top typ   0.1023 ns                  0.0024 ns
fmt_top fast  0.0686 ns                  0.0015 ns
============= ========================== ==========================

The check allows 10 ps, and ``make handoff`` stops on a view beyond it. Some lines of the
top's slow check after the fix (ns)::

  port                   figure         layout      view difference
  ser_drive[0]           output_max     5.3138    5.3200   +0.0062
  ser_enable_fall[31]    output_max     5.3414    5.3494   +0.0080
  axi_phase              output_min     4.5577    4.5549   -0.0028
  vec_data[63]           setup         -2.1866   -2.1866   +0.0000
  s_axi_awvalid          setup         -1.0670   -1.0650   +0.0020
  jtag_tdi               hold           1.9498    1.9498   +0.0000

Inputs agree to 2 ps. Outputs read up to 8 ps late through the view, on the safe side.

Effect on the top
-----------------

The top's floorplan reads the partition's views, so the top was laid out again with the
new ones. Its clock tree now balances its registers to a later partition arrival. The
sign-off runs below took only the clocks and slack checks of the top, with the partition
timed by its views; the first reproduces the figures of the last whole run.

=================================== ================= ==================
figure                              views at nominal  views per corner
=================================== ================= ==================
flow, ``11_eco`` setup / hold       +0.842 / +0.153   +0.830 / +0.157
sign-off setup, worst               +0.725            +0.651
sign-off hold, worst                +0.139            +0.109
port skew, func, slow (limit 0.5)   0.474             0.284
mean arrival, top registers, slow   3.362             3.610
flat insertion, slow (limit 5.1)    4.664             4.570
=================================== ================= ==================

The flat insertion before is the README's from the last whole run; after, it is
``check-insertion`` on the hand-off netlists and parasitics. Both runs passed every item
of the two checks.

Checks of the check
-------------------

The check fails on a wrong view: the top's fast view against the slow layout gave
``largest difference 2.8153 ns ... FAIL``. Leaving out ``FMT_VIEW_SDC``, so that the view
is written with the slow library's driving cell on every input, gave a slow top view
byte for byte equal to the one without it, so this version of the router's timer does
not count the driver into the arcs. The guard stays in both levels' constraints, so the
views stay right if it does.

Not run
-------

No whole sign-off run was made on the new top layout: only the clocks and slack checks,
so the top's other checks and the project's own flat timing and power checks still
describe the earlier layout. The partition's layout did not change. The check compares
13 to 15 ports of each level, not every arc of the views.
