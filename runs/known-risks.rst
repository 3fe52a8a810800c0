The three known risks on the final layout
=========================================

The plan named three risks: root-level gate enables that cross the spine to gates whose
clock arrives early, the mask shift that fans out beside the SRAM strips, and the 144
outputs that leave each partition off one edge. They are measured here on the layout of
release 1.2. Its top is the functional ECO (``13_eco``) that main builds at commit 770d6ef
from release 1.1's routed top, which is itself the ECO of release 1.0.1's routed top
(a714742). Release 1.1 added three gates and release 1.2 one more, with no cell moved.
Its partition is that of release 1.0.1, unchanged since 1.0. We ran ``make risks``
(``scripts/handoff/risks.tcl``) in release 1.2's build root, as ``make eco2-risks``. The
script times both levels with the sign-off corners' parasitics of the routed databases,
setup at the slow
corner and hold at the fast one. None of the three limits the design.

Root-level gate enables
-----------------------

Each root gate on the spine takes its enable from a flop placed beside it, so the long
hop across the die ends at that flop and not at the gate. The table gives the slow corner
(setup) and the fast corner (hold). "Request" is the path from the control register in
``u_vector_dist`` to the flop beside the gate, which is the one that crosses the spine.

=========================== ========= ============ ============ ============ ============ =======
gate                        clock at  enable setup enable hold  request      request      flop
                            gate, ns  slack, ns    slack, ns    setup, ns    hold, ns     apart
=========================== ========= ============ ============ ============ ============ =======
partition 0, distribution   3.049     5.472        0.374        5.126        0.398        5.7 um
partition 0, partition      1.884     3.398        1.112        5.051        0.413        17.7 um
partition 1, distribution   3.298     5.302        0.518        6.323        0.189        17.3 um
partition 1, partition      2.083     4.320        0.883        6.285        0.199        9.5 um
partition 2, distribution   2.875     5.522        0.411        4.659        0.483        8.1 um
partition 2, partition      1.924     4.602        0.821        4.646        0.463        16.3 um
partition 3, distribution   3.361     6.051        0.281        3.652        0.813        8.1 um
partition 3, partition      1.938     4.545        0.820        3.338        0.849        10.5 um
BIST                        3.320     5.710        0.313        6.349        0.180        51.1 um
loop buffer and sequencer   2.583     4.700        0.685        6.267        0.193        616.1 um
=========================== ========= ============ ============ ============ ============ =======

The gates' clock arrives at 1.9 to 3.4 ns and the flops beside them at 3.8 to 4.1 ns,
so a gate sees its enable launched late, as the plan expected. The worst enable still has
3.398 ns of setup and 0.281 ns of hold. The request paths keep at least 3.338 ns of
setup and 0.180 ns of hold, although partition 3's distribution request starts at
x = 1,656 um and ends beside its gate at x = 3,715 um. One flop stands far from its
gate: the loop buffer's, 616 um from ``u_gate_lbs``. It was placed toward its own
fan-in, and its 4.700 ns of setup and 0.685 ns of hold show that this costs nothing.

Mask shift beside the SRAM strips
---------------------------------

Both SRAMs block Metal1 to Metal4, and the merge unit's 975 shift registers of each
channel sit in the logic band between them. Global-route usage is the share of a gcell's
tracks that the router used or held back, with the flow's layer adjustments, over the
partition, a 60 um strip along each SRAM's pin side, and the box that holds 90% of a
channel's merge registers.

======================== ======== ======== ======== ======== ==============
region (partition)       Metal2   Metal3   Metal4   Metal5   gcells over
======================== ======== ======== ======== ======== ==============
whole partition          84.4%    69.3%    55.4%    37.5%    10 of 49,816
strip by channel 0 SRAM  82.5%    77.9%    45.0%    59.5%    2 of 3,488
strip by channel 1 SRAM  81.1%    66.6%    41.8%    45.5%    0 of 3,488
channel 0 merge box      86.6%    72.8%    60.9%    38.6%    0 of 13,132
channel 1 merge box      88.1%    73.4%    66.2%    38.5%    0 of 13,272
======================== ======== ======== ======== ======== ==============

The strips are no more crowded than the partition as a whole, because only 2 and 46 of
the 1,950 shift registers of a partition stand in them. Detailed routing finished with no
violation. The worst setup path into the merge registers has 1.457 ns and the worst out of
them 1.504 ns, and the worst hold path into or out of them has 0.154 ns.

Outputs off one partition edge
------------------------------

======================================== ==================================
figure                                   partition
======================================== ==================================
mask and vernier outputs                 144, south edge, Metal4
window                                   x = 800.16 to 1044.96 um (244.8 um)
pin pitch                                0.96 um least and median, two tracks
setup slack, slow                        2.731 ns (ser_strobe[17])
hold slack, fast                         0.177 ns (ser_drive[11])
launching registers against the mean     -0.034 to +0.043 ns (slow), limit 0.5 ns
======================================== ==================================

At the top the 576 ``ser_`` ports leave the die's south edge on Metal4 below their
partitions, from x = 810.24 to 4,604.64 um, with at least 2.115 ns of setup
(``ser_enable_rise[14]``, from ``u_part1``) and 0.287 ns of hold (``ser_drive_rise[21]``,
from ``u_part2``). The window is narrower than the 415 um of the plan, because the
pins are packed at two tracks beside the output registers, and it leaves gaps of up to
28.8 um where the output stage's register groups end.

Against release 1.0
-------------------

The previous record measured release 1.0's layout (commit 287e19e). The partition's
figures are unchanged to the last digit. At the top the root gates and their flops
stand elsewhere, because release 1.0.1 placed and routed the top again with the core
raised one row and a second TopMetal1 pair in each channel. The same script on release
1.0.1's routed top gives release 1.1's figures within 0.008 ns (the BIST gate's setup,
5.718 against 5.710 ns), with the same positions and the same mask-output paths. On
release 1.2's layout every figure of the script equals release 1.1's but one: the worst
``ser_`` hold at the top is 0.287 ns against 0.288 ns, on the same path. Neither ECO
changed any of the three risks.

=================================== ================== ================== ==================
worst figure                        1.0 (287e19e)      1.1 (2269165)      1.2 (770d6ef)
=================================== ================== ================== ==================
enable setup at a root gate         3.233 ns           3.398 ns           3.398 ns
enable hold at a root gate          0.266 ns           0.281 ns           0.281 ns
request setup across the spine      3.595 ns           3.338 ns           3.338 ns
request hold across the spine       0.187 ns           0.180 ns           0.180 ns
enable flop farthest from its gate  442.8 um           616.1 um           616.1 um
top ``ser_`` setup, slow            2.165 ns           2.115 ns           2.115 ns
top ``ser_`` hold, fast             0.295 ns           0.288 ns           0.287 ns
=================================== ================== ================== ==================

Partition 0's and 1's partition gates, whose flops stood about 100 um away in 1.0, now
have them within 18 um. The loop buffer's flop moved farther from its gate, and every
slack stays above 3.3 ns of setup and 0.18 ns of hold.

Not covered
-----------

Usage counts global routing only, and the detailed router's own crowding is not
measured beyond its violation count (zero). The risks read the routed database and
parasitics that release 1.2's GDS, views and own checks were made from (``build/eco2``
of the working build at 770d6ef, whose ECO stage gave the same layout as the release
run). They were not repeated in a release run.
