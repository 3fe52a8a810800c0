Release 1.0.1: the top's south edge and its IR feed
===================================================

Two faults of release 1.0 (commit 952bca6) are repaired here: shapes of the top reached
past its south edge, where the serializers abut, and the top's IR figure left out the
drop at the partitions' supply pins, where the sign-off command's worst node lies. The
RTL, the benches and the partition's layout are unchanged; the partition's GDS has new
TopMetal2 fill. Figures of 1.0 come from its release run, figures of 1.0.1 from the
``--record`` runs of both levels and ``make -k signoff-scripts`` on the layout of
commit da4b782 (the partition's run at 006c51f, on the same partition layout), unless a
line names another run. The release run of 1.0.1 is in the README.

1. South edge
-------------

Cause
~~~~~

The top's core started on the die's south edge (core inset 0 at the south). The bottom
row's VSS rail, 0.44 um wide, is centred on the row's lower edge, so it reached 0.22 um
below the die, and the grid's stacked vias from the rail up to the TopMetal1 stubs
reached 0.63 um below it (the TopMetal1 enclosure of a 0.42 um TopVia1). The abstract's
obstructions followed those shapes. The partition was clean.

Fix
~~~

The top's core now starts one row (3.78 um) above the die's south edge, and the north
inset gives up the same, so the die (4724.16 x 1548.54 um), the 407 rows and the start
at 49.9% are those of 1.0 (``flow/fmt_top.tcl``, floorplan). The inset is a whole row
because the floorplan places rows on whole row heights from the die's origin: asked for
1.26 um, it moved the die's origin to y = 2.52 um and kept the core on 3.78 um. The
partitions keep their lift of four rows (15.12 um) above the core, so they now stand
18.90 um above the die's edge, and the four rows under them hold the 576 port buffers as
before; the sign-off command's ``port_buffers`` items pass. The grid, the stripes and
the taps move up 3.78 um with the core, so the top's TopMetal2 stripes cross the
partitions where they did, and the partition's fill bands keep their place; only their
width follows the wider stripes (part 2).

The check
~~~~~~~~~

``scripts/outline.tcl`` takes the extents of every supply wire and via (by layer), pin,
signal wire and placed instance of a level's database. The floorplan check, which CI runs
on both placed levels, fails when one reaches past the die, and ``make check-outline``
(a sign-off script) does the same on the routed DEF and, with
``scripts/check_outline.py``, on the filled GDS and the abstract LEF. On release 1.0's
placed top (its own settings, the new check script) the floorplan check printed::

    outline: TopMetal1    x    25.760 to  4682.080, y    -0.630 to  1539.090 um, PAST THE OUTLINE
    outline: Metal5       x     0.000 to  4682.025, y    -0.310 to  1538.770 um, PAST THE OUTLINE
    outline: Metal1       x    10.080 to  4714.080, y    -0.220 to  1538.680 um, PAST THE OUTLINE
    FAIL: outline: every shape inside the die, past it: TopMetal1 Metal5 TopVia1 Via4 Metal4 Metal1 Via3 Metal3 Via2 Metal2 Via1
    check_floorplan: fmt_top FAILED, 1 rule(s) broken

and ``check_outline.py`` on its GDS and LEF::

    outline: LEF TopMetal1    x     0.000 to  4724.160, y    -0.630 to  1548.540 um, PAST THE OUTLINE
    outline: GDS 126/0        x    25.760 to  4682.080, y    -0.630 to  1539.090 um, PAST THE OUTLINE
    check_outline: fmt_top GDS and LEF FAILED, 23 layer(s) past the outline

On 1.0.1 both levels pass at placement, in the routed DEF, and in the GDS and LEF.

Lowest shape at the south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lowest y of each layer's shapes in the top's routed DEF (supply wires and vias; the
signal wires over all layers; pins), in um against the die's south edge at 0:

================ ========== ==========
layer            1.0        1.0.1
================ ========== ==========
Metal1           -0.220     3.560
Via1, Via2, Via3 -0.095     3.685
Metal2           -0.145     3.635
Metal3           -0.100     3.680
Metal4           -0.145     0.000 (the ``ser_`` pins; grid at 3.635)
Via4             -0.095     3.685
Metal5           -0.310     3.470
TopVia1          -0.210     3.570
TopMetal1        -0.630     3.150
TopVia2          1.320      5.100
TopMetal2        0.500      4.280
signal wires     0.275      0.320
instances        0.000      3.780
================ ========== ==========

In the GDS the lowest shape of every layer is at or above 0 in 1.0.1; in the LEF every
obstruction and pin starts at 0 (it started at -0.63 um on every layer in 1.0).

2. IR drop at the top
---------------------

Where the worst node lies
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's IR analysis of 1.0 (``build/signoff/fmt_top/ir``) gives each
partition its sign-off power, 48.43 mW, drawn at the nodes where the top's TopMetal2
stripes meet the partition's TopMetal1 pins. Its worst points were those nodes::

    u_part0,VDD,Metal1,573.7600,379.9530,1.189370     (10.63 mV, 0.886%)
    u_part0,VSS,Metal1,573.7600,379.8310,0.010308     (10.31 mV, 0.859%)

All four partitions read within 0.3 mV of each other, so the drop is not at one end of
the row. The worst cell pins lay in the south-east port-buffer rows (6.76 mV on VDD at
``block_diode_1209``, 4451.3, 3.8), where the own check also found its worst cell.
Summing the I squared R of each segment of the sign-off's current report of VDD showed
where the loss is: 0.70 mW in the TopMetal1 of the three channels, 0.64 mW in the wide
TopMetal2 stripes (most of it in the southmost one, which carries the south taps'
current sideways to the channels), 0.25 mW in the TopVia2 arrays and 0.08 mW in the
TopMetal1 of the band above. The partitions block TopMetal1, so the channels are the only
way from the band down to the stripes over the partitions.

The grid
~~~~~~~~

Trials at placement, with a grid analysis of each placed trial fed at the six taps and
the release run's per-instance power, ranked the changes (figures at the partition pins,
VDD / VSS; these trial runs are not part of the flow and are not kept):

===================================================================== ==================
trial                                                                 partition pins
===================================================================== ==================
release 1.0's grid, with its channel pair centred                     0.882% / 0.854%
TopMetal2 stripes 14 um                                               0.709% / 0.716%
two TopMetal1 pairs of 3.5 um a channel                               0.835% / 0.806%
two pairs a channel and 10 um stripes (taken)                         0.783% / 0.782%
two pairs a channel and 10.5 um stripes                               0.770% / 0.768%
===================================================================== ==================

The stripes' width is bounded by the partition's TopMetal2, which is all fill between
the top's stripes and must reach the kit's 25%: with 10 um stripes the bands for it are
8.9 um (3.05 um from each stripe, against the kit's 3 um) and hold boxes of 10 by 8.8 um,
which give the partition 26.19% (28.01% between 9 um stripes). The channels' TopMetal1
is bounded by the grid generator: it dropped a stripe that came within 3.2 um of a
partition or within 2.5 um of a stripe of another command, and stripes of 8 um got no
stacked vias down to the Metal1 rails. Hence two pairs of 3.5 um, 2 um apart in a pair,
3.76 um between the pairs and 4 um from each partition. The generator's offset proved to
be the first stripe's centre line, so 1.0's single pair sat 2.25 um off the channel's
centre; the pairs are now centred as intended. The six taps, on the northmost and
southmost wide stripe of each rail at a sixth, half and five sixths of the width, moved
up with the grid and are otherwise unchanged.

Result
~~~~~~

The sign-off command's analysis of 1.0.1 reads::

    ir/VDD.log  Total power : 2.18e-01 W  Worstcase IR drop: 9.45e-03 V  Percentage drop : 0.79 %
    ir/VSS.log  Total power : 2.18e-01 W  Worstcase IR drop: 9.44e-03 V  Percentage drop : 0.79 %
    u_part0,VDD,Metal1,573.7600,383.7330 (9.448 mV, 0.787%)
    u_part0,VSS,Metal1,573.7600,383.6110 (9.440 mV, 0.787%)

0.787% against the top's 0.9% share leaves it 12.5% of the share. The worst node is at
the same partition pins, 3.78 um higher with the grid.

The own check
~~~~~~~~~~~~~

``check-ir`` (``scripts/sta/ir.tcl``, ``scripts/sta/summary.py``) now takes the top's
worst supply pin over cells, SRAMs and the partitions' pins and judges it against the
0.9% share; 1.0 printed the partition pins as "not judged". The sum over both levels is
the drop at the partition pins plus the busiest partition's own drop, or the top's worst
pin alone if that is larger, at 1.25 times the power, against 2%. Its ``[[fault]]`` entry
(the partition's power times 100) fails as before in the sign-off command's ``faults``
check of ``fmt_part``. The check first took every block master for a partition, SRAMs
too, and stopped on the clean run of that fault entry ("8 of 6 partitions on VDD"); it now
takes the instances of the level's hardened blocks.

Own check, typical corner, worst point, VDD / VSS. "1.0 as released" is the old
method, "1.0 corrected" the new method on the 1.0 layout:

=========================== =============== =============== =============== ====================
figure                      1.0 as released 1.0 corrected   1.0.1           worst point, 1.0.1
=========================== =============== =============== =============== ====================
top, full load, 1x          0.479 / 0.499%  0.755 / 0.731%  0.662 / 0.652%  u_part0 pins (573.8, 383.7)
top, two partitions, 1x     0.335 / 0.348%  0.601 / 0.578%  0.532 / 0.518%  u_part0 pins
top, idle, 1x               0.051 / 0.053%  0.051 / 0.053%  0.043 / 0.040%  clkbuf_leaf_13_clk_core (965.5, 884.0)
partition, full load, 1x    0.085 / 0.070%  0.085 / 0.070%  0.085 / 0.070%  FILLER_54_2350 (1137.6, 215.5), FILLER_17_1651 (800.4, 75.6)
partition, two, 1x          0.078 / 0.072%  0.078 / 0.072%  0.078 / 0.072%  as full load
partition, idle, 1x         0 / 0           0 / 0           0 / 0           -
both levels, full, 1.25x    0.705 / 0.711%  1.050 / 1.001%  0.934 / 0.903%  u_part0 pins + u_part1
both levels, two, 1.25x     0.515 / 0.524%  0.849 / 0.811%  0.761 / 0.737%  u_part0 pins + u_part1
both levels, idle, 1.25x    0.064 / 0.067%  0.064 / 0.067%  0.054 / 0.051%  top alone
=========================== =============== =============== =============== ====================

Power: full load 188.0 mW, two partitions 96.0 mW, idle 4.36 mW (1.0) and 4.24 mW
(1.0.1); each partition 42.0 to 42.1 mW at full load. The limit at 1x is 0.9% at the top
and 0.5% in a partition; at 1.25x over both levels the plan is 1.75% and the limit 2%.

The sign-off command judges full load only. Its readings, and the sum over both levels
that they give:

====================================== =============== ===============
sign-off reading, full load            1.0             1.0.1
====================================== =============== ===============
top, worst node (partition pins)       0.886 / 0.859%  0.787 / 0.787%
partition                              0.105 / 0.055%  0.105 / 0.055%
both levels, 1x                        0.991 / 0.914%  0.893 / 0.842%
both levels, 1.25x                     1.239 / 1.143%  1.116 / 1.052%
====================================== =============== ===============

3. The partitions' power
------------------------

The own check gives each partition about 42.0 mW at full load, the sign-off command
48.43 mW. ``scripts/sta/power_classes.py`` splits both by cell class, from the sign-off's
per-instance report of ``fmt_part`` and the own check's per-instance power of its
busiest partition (``u_part1``)::

    class              sign-off internal  switching    total  own check  difference
    SRAM                          13.325      0.021   13.346     13.346       0.001
    clock gates                    0.025      0.005    0.029      0.029       0.000
    flops and latches             20.282      1.980   22.263     15.856       6.407
    other cells                    3.353      9.437   12.792     12.892      -0.100
    all                                               48.431     42.124       6.307

The two runs come from different benches (the partition's own bench against the top's
workload), yet the SRAMs, clock gates and other cells agree within 0.1 mW. The whole
difference is the flops' internal power. ``make flop-power`` reads one
``sg13g2_dfrbpq_1`` at 137.5 MHz with D, RESET_B and Q high from the typical Liberty,
with the clock slew set to 0.0966 ns, an index of its tables::

    flop power: router, sg13g2_dfrbpq_1 at 137.5 MHz, CLK slew 0.0966 ns, D RESET_B Q high
     4.317018700e-06 0.000000000e+00 5.573929929e-10 4.317576093e-06 u_flop
    flop power: OpenSTA, sg13g2_dfrbpq_1 at 137.5 MHz, CLK slew 0.0966 ns, D RESET_B Q high
     8.576493201e-06 0.000000000e+00 5.573930206e-10 8.577050721e-06 u_flop

The CLK pin of that cell in ``sg13g2_stdcell_typ_1p20V_25C.lib`` has six
``internal_power`` groups with a ``when`` and one without. At 0.0966 ns the group with
``when : "(D * RESET_B * Q)"`` gives 0.0106605 (rise) and 0.020736 (fall), the group
without a ``when`` 0.0106605 and 0.0203175. At 137.5 MHz the first alone is 4.3170 uW,
which the router reports; both together are 8.5765 uW, which OpenSTA reports. OpenSTA, on
which the sign-off command's power rests, therefore adds the unconditional table to the
one whose condition holds, for every flop whose clock runs. The IR tables above carry
the own check's power, which reads the table of the state alone; the sign-off reading
at 48.43 mW a partition stands beside them as a bound, and the grid meets the share at
both.

4. Before and after
-------------------

====================================== ========================= =========================
figure                                 1.0 (952bca6)             1.0.1
====================================== ========================= =========================
lowest shape at the south edge, top    -0.630 um (TopMetal1)     0.000 (``ser_`` pins), grid 3.150 um
IR, top, sign-off, full load           0.886 / 0.859%            0.787 / 0.787%
IR, top, own check, full load          0.479 / 0.499% (cells)    0.662 / 0.652% (partition pins)
IR, both levels at 1.25x, own check    0.705 / 0.711%            0.934 / 0.903%
IR, both levels at 1.25x, sign-off     1.239 / 1.143%            1.116 / 1.052%
TopMetal2 density, top / partition     48.75 / 28.01%            51.85 / 26.19%
setup, partition, slow                 +0.801 ns                 +0.801 ns
hold, partition, slow / fast           +0.464 / +0.154 ns        +0.464 / +0.154 ns
setup, top, func slow / fast           +0.641 / +2.408 ns        +0.409 / +2.472 ns
hold, top, func slow / fast            +0.430 / +0.153 ns        +0.419 / +0.143 ns
hold, top, shift fast                  +0.150 ns                 +0.116 ns
setup, flat, func slow / fast          +0.280 / +2.203 ns        +0.407 / +2.279 ns
hold, flat, func slow / fast           +0.430 / +0.153 ns        +0.419 / +0.144 ns
hold, flat, shift slow / fast          +0.323 / +0.075 ns        +0.419 / +0.107 ns
insertion, flat, slow (clk_axi)        4.623 ns (3.269)          4.452 ns (3.006)
die area, top / partition              7,315,551 / 841,481 um2   7,315,551 / 841,481 um2
====================================== ========================= =========================

Pairs are VDD / VSS. Port skew of ``clk_core`` at the slow corner went from 0.220 to
0.334 ns (limit 0.5 ns), and the mean clock arrival at the top's registers from 3.808 to
3.645 ns.

5. What it cost
---------------

The first routed layout of 1.0.1 passed the top's setup by only 0.172 ns (0.641 ns in
1.0), on a 3.5 mm path from ``u_tsm_bridge.tsm_wdata[30]`` to ``u_part3`` behind six
``sg13g2_buf_1`` repair buffers: the flow's nominal extraction put it at +0.700 ns, and
the sign-off's slow corner, with 12% more capacitance on the same wires, took 0.45 ns of
its data path (0.2291 against 0.2564 pF on one stage). The ECO stage now reads its
extraction scaled to the sign-off corners (x1.12 slow, x0.88 fast,
``scripts/spef_scale.py``) and repairs setup to 0.3 ns before the hold repair. It
resized one buffer, the worst setup at the corner capacitance went from 0.228 to 0.448 ns,
and sign-off reads +0.409 ns. The partition needed nothing (0.803 ns at its corner
capacitance) and its layout is byte for byte that of 1.0.

The top has 13,249 cells against 12,129 in 1.0 (cell area 193,789 against 184,299 um2):
1,140 more ``sg13g2_buf_1`` and 204 more ``sg13g2_buf_2`` from timing and slew repair. The
second TopMetal1 pair runs, like the first, across the whole band north of the row,
where it adds a stack of vias from Metal1 to TopMetal1 on every rail it crosses, and the
placement and routing of the band changed with it. The feed needs the pairs only in the
three channels; the grid generator has no way to end one pattern of stripes at the
partition row, so they stay, and this is listed as open. Power rose by 0.1 mW at the
sign-off reading (217.4 to 217.5 mW).
