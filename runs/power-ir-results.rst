Power and IR drop of the full, idle and two-partition runs
==========================================================

These are the hand-off figures for power and static IR drop, from the routed layouts of
commit 287e19e, which release 1.0 (952bca6) signed off unchanged. The testbench's
``workload``, ``idle`` and ``two_partitions`` runs were simulated on the final netlists
of both levels (``make activity``), and ``make check-power`` and ``make check-ir`` read
each run's activity in its window with the parasitics of the typical corner
(``typ_1p20V_25C``, 1.2 V, 25 C). The power analysis is flat, so the top's rows are its
own cells and SRAMs, and each partition's rows are that instance's. The SRAM figures
rest on the kit's Liberty power tables and are estimates.

Power
-----

Standard cells are logic and clock network together. The clock network is the clock
tree's buffers and gates and the registers' clock pins.

================ ============= ======== ======== ======== ======== ============
run              level         logic    clock    SRAMs    total    std cells
                               (mW)     (mW)     (mW)     (mW)     (mW)
================ ============= ======== ======== ======== ======== ============
full load        whole block   97.940   26.656   63.393   187.989  124.596
full load        top alone     5.670    4.604    10.010   20.283   10.273
full load        one partition 23.261   5.513    13.346   42.120   28.774
idle             whole block   1.702    2.651    0.002    4.355    4.353
idle             top alone     1.688    2.650    0.000    4.339    4.338
idle             one partition 0.003    0.000    0.000    0.004    0.004
two partitions   whole block   49.101   15.213   31.727   96.041   64.314
two partitions   top alone     4.128    4.176    5.011    13.316   8.304
two partitions   enabled part. 22.605   5.518    13.357   41.481   28.124
================ ============= ======== ======== ======== ======== ============

The partition rows are the busiest instance (``u_part1``). The ratios against full load:

============================================ ========= ========= ========
ratio                                        measured  limit     result
============================================ ========= ========= ========
idle, standard cells, whole block            3.5%      15%       pass
two partitions enabled, whole block          51.1%     65%       pass
============================================ ========= ========= ========

No SRAM enable is high in the idle window (0 of 20 watched). In the idle run the
partitions' clocks are stopped at their root gates, so each draws only leakage (4 uW).
The top's AXI and TAP registers stay clocked, which is most of the idle power. With
channels 0 to 3 enabled, partitions 0 and 1 run at full load and the top reads one of its
two loop-buffer SRAMs.

The sign-off command's own power check reads the workload run only, with OpenSTA: 48.431
mW for the partition and 217.416 mW for the whole top (``runs/signoff.csv``). It is 16%
above the project's figure, because OpenSTA counts a flop's clock-pin internal power
twice (``tools/README.rst``).

IR drop
-------

The drop is the worst cell pin of each rail against the nominal 1.2 V. The top is fed at
its six TopMetal2 taps, three on the north edge and three on the south, and a partition
at its TopMetal1 supply pins, with the top's drop at those pins added for the total.

=========== ================ ===== ========== ========== ======== ======== =========================================
level       run              rail  power      drop at 1x at 1x    at 1.25x worst point (um)
                                   (mW)       (mV)                          
=========== ================ ===== ========== ========== ======== ======== =========================================
top         full load        VDD   188.0      5.749      0.479%   0.599%   FILLER_0_9261 (4455.6, 3.8)
top         full load        VSS   188.0      5.983      0.499%   0.623%   block_diode_1173 (4435.4, 0.0)
top         idle             VDD   4.36       0.617      0.051%   0.064%   clkbuf_leaf_9_clk_core (820.3, 949.2)
top         idle             VSS   4.36       0.642      0.053%   0.067%   _04524_ (947.1, 771.4)
top         two partitions   VDD   96.0       4.015      0.335%   0.418%   block_diode_106 (860.4, 3.8)
top         two partitions   VSS   96.0       4.173      0.348%   0.435%   block_diode_203 (874.3, 0.0)
partition   full load        VDD   42.1       1.023      0.085%   0.107%   FILLER_54_2350 (1137.6, 215.5)
partition   full load        VSS   42.1       0.843      0.070%   0.088%   FILLER_17_1651 (800.4, 75.6)
partition   idle             VDD   0.00       0.000      0.000%   0.000%   none drawing current
partition   idle             VSS   0.00       0.000      0.000%   0.000%   none drawing current
partition   two partitions   VDD   41.5       0.932      0.078%   0.097%   FILLER_54_2350 (1137.6, 215.5)
partition   two partitions   VSS   41.5       0.860      0.072%   0.090%   FILLER_17_1651 (800.4, 75.6)
=========== ================ ===== ========== ========== ======== ======== =========================================

The top's worst points are the port buffers and diodes at the east end of the rows
under the partitions, and the partition's lie in its rows between TopMetal1 stripes. The
partition coordinates are inside the partition.

============================= ========= ========= ============ ============
figure                        VDD       VSS       budget       result
============================= ========= ========= ============ ============
top at 1x, full load          0.479%    0.499%    0.9%         pass
partition at 1x, full load    0.085%    0.070%    0.5%         pass
both levels at 1.25x, full    0.705%    0.711%    1.75% plan   pass
both levels at 1.25x, two     0.515%    0.524%    2% limit     pass
============================= ========= ========= ============ ============

The sign-off command's own ir check, which takes the worst node of the grid with the
partitions as current sinks at their pins, gives 0.886% at the top against its 0.9% and
0.105% in the partition against 0.5%. The top's figure is the tighter reading and passes
by 0.014 points. It is the figure to watch if full-load power grows, and the grid's
sizing in the specification's power-grid section gives the margin.

What was not run
----------------

The activity runs are zero-delay, so glitch power is not counted, and they use the
project's own untimed SRAM models. No dynamic (vectored) IR drop or electromigration
analysis was run.
