The three known risks on the final layout
=========================================

The plan named three risks: root-level gate enables that cross the spine to gates whose
clock arrives early, the mask shift that fans out beside the SRAM strips, and the 144
outputs that leave each partition off one edge. We measured each with ``make risks``
(``scripts/handoff/risks.tcl``) on the routed layout of commit 287e19e, which release 1.0
(952bca6) signed off unchanged. The script times both levels with the sign-off corners'
parasitics from ``make handoff``, setup at the slow corner and hold at the fast one.
None of the three limits the design.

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
partition 0, distribution   3.295     5.352        0.426        5.296        0.340        11.9 um
partition 0, partition      2.149     3.233        1.164        5.480        0.289        99.3 um
partition 1, distribution   3.310     5.398        0.421        6.300        0.195        35.9 um
partition 1, partition      2.181     4.281        0.889        6.329        0.187        95.0 um
partition 2, distribution   3.368     5.652        0.382        4.867        0.404        14.3 um
partition 2, partition      2.324     4.156        0.924        5.251        0.309        13.0 um
partition 3, distribution   3.575     6.093        0.266        3.691        0.716        16.3 um
partition 3, partition      2.169     4.642        0.785        3.595        0.743        7.6 um
BIST                        3.487     6.012        0.292        6.237        0.196        58.0 um
loop buffer and sequencer   2.875     5.018        0.578        6.261        0.201        442.8 um
=========================== ========= ============ ============ ============ ============ =======

The gates' clock arrives at 2.1 to 3.6 ns and the flops beside them at 3.9 to 4.2 ns,
so a gate sees its enable launched late, as the plan expected. The worst enable still has
3.233 ns of setup and 0.266 ns of hold. The request paths keep at least 3.595 ns of
setup although they run up to 2,600 um (partition 3's from x = 1,799 to 3,712 um).
Three flops stand far from their gate: the loop buffer's at 443 um and partition 0's and
1's partition gates at about 100 um. They were placed toward their own fan-in, and the
slack shows that this costs nothing.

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
partitions, with at least 2.165 ns of setup (``ser_strobe[49]``) and 0.295 ns of hold
(``ser_strobe[125]``). The window is narrower than the 415 um of the plan, because the
pins are packed at two tracks beside the output registers, and it leaves gaps of up to
28.8 um where the output stage's register groups end.

Not covered
-----------

Usage counts global routing only, and the detailed router's own crowding is not
measured beyond its violation count (zero). The figures are from the same layout as the
sign-off runs in ``runs/signoff.csv`` and were not repeated on the release build, which
rebuilds the same layout.
