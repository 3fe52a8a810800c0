Both levels: grid sized from the IR budgets, fill for the density rules
=======================================================================

The top's TopMetal2 grid covered 79.0% of the die against the kit's maximum of 70%
(TM2.d), and the sign-off DRC ran without the density rules at either level. A first
DRC run of the partition with ``[decks] density = true`` showed that the layout was also
short of the minimum on eight layers::

  fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (576.72, 364.77) in fmt_part
  fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (576.72, 364.77) in fmt_part
  ...
  fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (576.72, 364.77) in fmt_part

The partition has no TopMetal2 at all, since that layer is the top's, but the kit judges
its GDS alone.

Grid
----

We resized both grids from their shares of the IR budget, measuring each step with the
project's IR check on the flow's own netlists and extraction (the sign-off exports were
not rebuilt for each step). Figures are VDD / VSS at full load, 1x.

=========================================== ================ ================ =========
grid                                        top (0.9%)       partition (0.5%) TopMetal2
=========================================== ================ ================ =========
20 um stripes, TopMetal1 at 42 um (before)  0.256% / 0.313%  0.040% / 0.033%  79.0%
9 um stripes, TopMetal1 at 84 um            0.560% / 0.582%  0.089% / 0.053%  36.6%
9 um stripes, TopMetal1 at 168 um           0.660% / 0.677%  0.156% / 0.173%  36.6%
final: as row 2, with the top's cell-free   0.571% / 0.589%  0.089% / 0.053%  36.6%
region (see Sign-off for the final figures)
=========================================== ================ ================ =========

The TopMetal1 pitch is that of one net. The top's drop goes with the inverse of the
share of the height that its TopMetal2 stripes cover, since its current runs along them
from the taps. Its width is bounded from above by the partition's TopMetal2 fill, which
needs a band of at least 9.8 um between two of the top's stripes to reach 25%, so 9 um
at the 50 um pitch. A 168 um pitch in the partition cost the top another 0.1%, because
the top then feeds each partition through half the pins, so the partition stays at
84 um. The specification's power-grid section gives the derivation and the margin.

Fill
----

``scripts/fill_gds.py`` fills the streamed GDS of each level in its top cell, with
boxes on the kit's filler datatype: metal squares and strips kept 0.42 um from the
layer's shapes and from each other, top-metal boxes kept 3 um, and Activ boxes in the
free space beside the cells. Each free polygon gets its own pattern origin, which took
the partition's Metal2 from 32.1% to 37.5%. The first DRC run of the filled partition
failed on fill-to-fill spacing where boxes of neighbouring polygons met at a corner::

  fail rule/M2Fil.b: 24 of 'Min. Metal2:filler space = 0.42' at (1081.29, 226.07) in fmt_part, ...
  fail rule/M3Fil.b: 21 of 'Min. Metal3:filler space = 0.42' at (1068.81, 250.29) in fmt_part, ...

The script now drops both boxes of such a pair (42 of 51,296 on Metal2).

The top was still short of Activ after fill (33.2%), because its rows are mostly filler
cells, whose Activ covers about 29% of them, and Activ fill may not lie over a cell.
The grid stage now keeps a 2300 by 300 um region in the empty north-east of the band
free of cells, and the fill puts Activ there instead. No cell had been placed there.

Densities over the die, before (the committed layout, measured with the kit's density
deck) and after (the final GDS, measured by the fill step and, for the partition, by the
sign-off DRC with the same figures):

========== ============= ============= ============= ============= =============
layer      partition     partition     top           top           kit
           before        after         before        after
========== ============= ============= ============= ============= =============
Activ      33.42%        36.20%        30.47%        37.27%        35 to 55%
GatPoly    22.04%        22.08%        27.53%        24.12%        at least 15%
Metal1     28.05%        46.45%        20.19%        45.76%        35 to 60%
Metal2     14.83%        37.52%        8.20%         40.90%        35 to 60%
Metal3     17.74%        39.83%        10.58%        41.89%        35 to 60%
Metal4     18.06%        44.04%        10.16%        43.79%        35 to 60%
Metal5     12.66%        46.02%        9.37%         44.72%        35 to 60%
TopMetal1  18.35%        49.71%        18.06%        50.77%        25 to 70%
TopMetal2  0.00%         28.01%        78.99%        48.75%        25 to 70%
========== ============= ============= ============= ============= =============

The top's "before" figures count its partitions as they were then, without fill. Every
800 um window lies within the local ranges (the top's Activ windows 29.2 to 45.6%, its
metal windows 36.3 to 47.4%).

The fill step stops when a layer ends outside the kit's ranges (it did, with three
layers short, before the boxes were made denser in the partition), and when one of the
level's own shapes comes within the kit's spacing of a macro's fill. The second check
was seen to fail on the first top GDS, at exactly 3.05 um from the partition's
TopMetal1 fill (it now allows the spacing itself), and on a planted layout with a
TopMetal2 stripe 1 um from a macro's fill.

Sign-off
--------

The density rules are now on at both levels (``[decks] density = true``)::

  signoff run signoff/fmt_part.toml --only drc -j 3 --out build/signoff/layout-drc-part-2
  PASS  drc          3 of 3 items passed, 691 s

  signoff run signoff/fmt_part.toml --only drc,lvs -j 2 --out build/signoff/layout-part-3
  PASS  lvs          10 of 10 items passed, 592 s
  PASS  drc          3 of 3 items passed, 1321 s

  signoff run signoff/fmt_top.toml --only drc -j 3 --out build/signoff/layout-drc-top-1
  PASS  drc          3 of 3 items passed, 871 s
        note: black boxes, not checked inside: fmt_part (passed in .../layout-part-3/report.json)
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The partition's runs include the kit's extra rules; the top's does not, as before. The
top's DRC takes the partition as a black box, because ``layout-part-3`` passed DRC and
LVS on the same GDS. LVS and the antenna check of the top pass on the filled GDS too::

  signoff run signoff/fmt_top.toml --only lvs,antenna -j 4 --out build/signoff/layout-top-2
  PASS  antenna      1 of 1 items passed, 36 s
  PASS  lvs          11 of 11 items passed, 471 s

The layout checks with the IR analysis, on the final layouts::

  signoff run signoff/fmt_part.toml --only grid,ir,routing,placement,parasitics -j 1 --out build/signoff/layout-part-4
  signoff run signoff/fmt_top.toml --only grid,ir,routing,placement,parasitics -j 4 --out build/signoff/layout-top-1

========================== ==================== ====================
check                      partition            top
========================== ==================== ====================
placement, grid, routing   pass, 0 markers      pass, 0 markers
ir VDD, before             0.040%               0.090%
ir VSS, before             0.033%               0.113%
ir VDD, after              0.090% (1.08 mV)     0.147% (1.77 mV)
ir VSS, after              0.052% (0.63 mV)     0.147% (1.77 mV)
========================== ==================== ====================

The sign-off command's top figure covers only the top's own cells (23.7 mW), fed at the
six taps. The project's IR check above adds the partitions' current at their pins, with
the whole 216 mW of full load.

The project's IR check over the three runs, on the netlists, DEFs and typical
parasitics that these two sign-off runs exported, with the activity simulated on those
netlists::

  make activity FINAL_PART_NETLIST=build/signoff/layout-part-4/layout/final.v \
    FINAL_TOP_NETLIST=build/signoff/layout-top-1/layout/final.v
  make check-ir OWNCHECK_DIR=build/owncheck_signoff OWNCHECK_SIGNOFF_fmt_top=build/signoff/layout-top-1 \
    OWNCHECK_SIGNOFF_fmt_part=build/signoff/layout-part-4

================= ================ ================ ================
run               top VDD / VSS    partition        power
================= ================ ================ ================
full load         0.568% / 0.586%  0.089% / 0.053%  216 mW
idle              0.065% / 0.063%  0.000% / 0.000%  5.9 mW
two partitions    0.367% / 0.371%  0.091% / 0.053%  112 mW
================= ================ ================ ================

Both levels together at 1.25 times full load come to 0.821% (VDD) and 0.799% (VSS),
against the plan's 1.75% and the limit of 2%. The worst top cells are still the port
buffers at the east end of the rows under the partitions, so the narrow TopMetal2 pair
over those rows stays. The same check on the flow's own netlists and nominal extraction
gave 0.571% and 0.589% at the top.

Antennas
--------

``make check-antenna`` runs the kit's antenna deck, edited at run time so that a diode
only counts from the metal that joins it to the gate, on both GDS. It found no marker at
either level (5 minutes for the partition, 12 for the top)::

  antenna: fmt_part 0 markers (no markers), limit 220
  antenna: fmt_top 0 markers (no markers), limit 220
  antenna: PASS

The diodes that the flow puts beside the partitions' inputs and the gates that they
drive were already in place, so no change was needed. The report reader fails on a
marker over the limit, on one whose ratio it can't read and on a file it can't parse; a
planted report with a ratio of 231.5 failed and one of 215.0 passed.

Timing and pictures
-------------------

The grid and the cell-free region change placement and routing, so both levels were
timed again::

  signoff run signoff/fmt_top.toml --only slack,electrical,clocks -j 4 --out build/signoff/layout-top-3
  signoff run signoff/fmt_part.toml --only slack,electrical,clocks -j 4 --out build/signoff/layout-part-5

============================= ================ ================
figure                        before           after
============================= ================ ================
top setup / hold slack (ns)   +0.725 / +0.139  +0.660 / +0.119
top port skew, clk_core (ns)  0.485            0.300
partition setup / hold (ns)   +0.714 / +0.151  +0.714 / +0.152
============================= ================ ================

Slack, electrical and clock checks pass at both levels. The layout pictures in
``runs/`` now show the signal wires and the supply grid (``make run-pictures``).

Not run
-------

The bench, gate simulation, equivalence, the remaining timing checks and a whole
``make signoff`` on the new layout, and the top's DRC with the kit's extra rules.
