Power and IR drop of the full, idle and two-partition runs
==========================================================

These are the hand-off figures for power and static IR drop of release 1.2. Its top is
the functional ECO (``13_eco``) that the release run built at commit 770d6ef from release
1.1's routed top, itself the ECO of release 1.0.1's routed top (a714742); the two ECOs
add four gates and move no cell, and the partition is that of release 1.0.1. The
testbench's ``workload``, ``idle`` and ``two_partitions`` runs were simulated with the
twice-patched bench on release 1.2's final netlists (``make eco2-activity``), and the
release run's own checks (``make eco2-check-power`` and ``make eco2-check-ir`` among
them) ran the project's power and IR checks in release 1.2's build root. They read each
run's activity in its window with the
parasitics of the typical corner (``typ_1p20V_25C``, 1.2 V, 25 C), and the IR check reads
the top's ``13_eco`` layout and the partition's ``11_eco`` layout. The power analysis is
flat, so the top's rows are its own cells and SRAMs, and each partition's rows are that
instance's. The SRAM figures rest on the kit's Liberty power tables and are estimates.

Power
-----

Standard cells are logic and clock network together. The clock network is the clock
tree's buffers and gates and the registers' clock pins.

================ ============= ======== ======== ======== ======== ============
run              level         logic    clock    SRAMs    total    std cells
                               (mW)     (mW)     (mW)     (mW)     (mW)
================ ============= ======== ======== ======== ======== ============
full load        whole block   98.167   26.576   63.394   188.137  124.743
full load        top alone     5.876    4.524    10.010   20.410   10.400
full load        one partition 23.265   5.513    13.346   42.124   28.778
idle             whole block   1.699    2.536    0.002    4.236    4.235
idle             top alone     1.685    2.535    0.000    4.220    4.220
idle             one partition 0.003    0.000    0.000    0.004    0.004
two partitions   whole block   49.158   15.102   31.727   95.988   64.261
two partitions   top alone     4.179    4.065    5.012    13.256   8.245
two partitions   enabled part. 22.609   5.518    13.357   41.484   28.127
================ ============= ======== ======== ======== ======== ============

The partition rows are the busiest instance (``u_part1``). The other three draw 41.7 to
42.0 mW at full load. The ratios against full load:

============================================ ========= ========= ========
ratio                                        measured  limit     result
============================================ ========= ========= ========
idle, standard cells, whole block            3.4%      15%       pass
two partitions enabled, whole block          51.0%     65%       pass
============================================ ========= ========= ========

No SRAM enable is high in the idle window (0 of 20 watched). In the idle run the
partitions' clocks are stopped at their root gates, so each draws only leakage (4 uW).
The top's AXI and TAP registers stay clocked, which is most of the idle power. With
channels 0 to 3 enabled, partitions 0 and 1 run at full load and the top reads one of its
two loop-buffer SRAMs (5 of 20 enables high).

Every row equals release 1.1's within 0.001 mW (the release 1.2 gate draws less than
that), and release 1.1's ECO added 0.001 mW to the full-load figure of release 1.0.1's
top (188.136 mW). Against release 1.0's
layout (commit 287e19e), full load rose by 0.148 mW, in the top's logic, where release
1.0.1 added repair buffers. Idle fell by 0.119 mW, in the top's clock network, whose tree
1.0.1 built again.

The sign-off command's own power check reads the workload run only, with OpenSTA. For
release 1.0.1 it gave 48.431 mW for the partition and 217.541 mW for the whole top
(``runs/signoff.csv``), 16% above the project's figure, because OpenSTA counts a flop's
clock-pin internal power twice (``tools/README.rst``).

IR drop
-------

The drop is the worst supply pin of each rail against the nominal 1.2 V. At the top
these are the pins of cells and SRAMs and the partitions' supply pins, where the top's
TopMetal2 stripes meet each partition's TopMetal1. The top is fed at its six TopMetal2
taps, three on the north edge and three on the south, and a partition at its TopMetal1
supply pins.

=========== ================ ===== ========== ========== ======== ======== =========================================
level       run              rail  power      drop at 1x at 1x    at 1.25x worst point (um)
                                   (mW)       (mV)
=========== ================ ===== ========== ========== ======== ======== =========================================
top         full load        VDD   188.0      7.940      0.662%   0.827%   ``u_part0`` pins (573.8, 383.7)
top         full load        VSS   188.0      7.821      0.652%   0.815%   ``u_part0`` pins (573.8, 383.6)
top         idle             VDD   4.24       0.514      0.043%   0.054%   clkbuf_leaf_13_clk_core (965.5, 884.0)
top         idle             VSS   4.24       0.485      0.040%   0.051%   clkbuf_leaf_13_clk_core (965.5, 881.1)
top         two partitions   VDD   96.0       6.378      0.532%   0.664%   ``u_part0`` pins (573.8, 383.7)
top         two partitions   VSS   96.0       6.212      0.518%   0.647%   ``u_part0`` pins (573.8, 383.6)
partition   full load        VDD   42.1       1.023      0.085%   0.107%   FILLER_54_2350 (1137.6, 215.5)
partition   full load        VSS   42.1       0.843      0.070%   0.088%   FILLER_17_1651 (800.4, 75.6)
partition   idle             VDD   0.00       0.000      0.000%   0.000%   none drawing current
partition   idle             VSS   0.00       0.000      0.000%   0.000%   none drawing current
partition   two partitions   VDD   41.5       0.932      0.078%   0.097%   FILLER_54_2350 (1137.6, 215.5)
partition   two partitions   VSS   41.5       0.860      0.072%   0.090%   FILLER_17_1651 (800.4, 75.6)
=========== ================ ===== ========== ========== ======== ======== =========================================

Under load the top's worst points are ``u_part0``'s supply pins, and all four
partitions' pins read alike. The partition's worst points lie in its rows between
TopMetal1 stripes, and its coordinates are inside the partition. The sum over both
levels is the top's drop at the partitions' pins plus the busiest partition's own drop,
or the top's worst pin alone where that is larger.

============================= ========= ========= ============ ============
figure                        VDD       VSS       budget       result
============================= ========= ========= ============ ============
top at 1x, full load          0.662%    0.652%    0.9%         pass
partition at 1x, full load    0.085%    0.070%    0.5%         pass
both levels at 1.25x, full    0.934%    0.903%    1.75% plan   pass
both levels at 1.25x, two     0.761%    0.737%    2% limit     pass
both levels at 1.25x, idle    0.054%    0.051%    2% limit     pass
============================= ========= ========= ============ ============

Every IR figure equals releases 1.0.1's and 1.1's to the microvolt, because neither ECO
moves the grid or any cell and together they change the power by 0.001 mW. The previous record measured
release 1.0's layout (commit 287e19e), and its top figures took cell pins only. The
record "Release 1.0.1: the top's south edge and its IR feed" (section "IR drop at the
top") gives that layout with today's check, so the three can be compared:

=========================== ================= ================= =================
figure, VDD / VSS           1.0 as recorded   1.0, today's      1.1 and 1.2
                                              check
=========================== ================= ================= =================
top, full load, 1x          0.479 / 0.499%    0.755 / 0.731%    0.662 / 0.652%
both levels, full, 1.25x    0.705 / 0.711%    1.050 / 1.001%    0.934 / 0.903%
both levels, two, 1.25x     0.515 / 0.524%    0.849 / 0.811%    0.761 / 0.737%
=========================== ================= ================= =================

The rise against the previous record comes from the partitions' pins, which its method
left out. On those pins the grid of release 1.0.1 lowered the top's full-load figure
from 0.755% to 0.662% on VDD.

The sign-off command's own ir check takes the worst node of the grid with each
partition drawing its sign-off power at its pins. On release 1.0.1 it read 0.787% at
``u_part0``'s pins against the top's 0.9% and 0.105% in the partition against 0.5%, so
0.893% over both levels and 1.116% at 1.25 times. The ir step of a sign-off run of the
ECO tops (``fmt_top_eco`` and ``fmt_top_eco2``, release run at 770d6ef) read the same
node and the same 9.448 mV on VDD and 9.440 mV on VSS. The top's figure is the tighter
reading and keeps 0.113 points of its share. It is the figure to watch if full-load
power grows. The same run's power check reads 217.541 mW for release 1.2's top and
48.431 mW for the partition.

What was not run
----------------

The activity runs are zero-delay, so glitch power is not counted, and they use the
project's own untimed SRAM models. No dynamic (vectored) IR drop or electromigration
analysis was run.
