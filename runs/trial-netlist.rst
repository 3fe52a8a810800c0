Trial netlist and first placement
=================================

Both levels were synthesized at full size from the first complete RTL and placed on
the designed floorplan with ideal clocks. Figures come from commit b92c4e0.

Merge window
------------

The partition was synthesized at each allowed ``MERGE_WINDOW`` with the slow-corner
library and the functional constraints. The window sets the width of the pending tails
and of the per-slice vernier store, so the size moves almost linearly with it.

============ ======= ============ =========== ==========================
window       cells   logic cells  registers   slack at synthesis (ns)
============ ======= ============ =========== ==========================
2            11,184  10,545       2,147       +0.457
3            14,025  13,295       2,641       +0.448
4            16,642  15,735       3,121       +0.448
============ ======= ============ =========== ==========================

We keep the planned window of 3, which lands within 0.2% of the planned 14,000 cells
per partition. The top level alone has 5,501 cells (5,149 without buffers and ties)
against the planned 10,000. Nothing was added to close that gap: the top's units are
complete, and the estimate in the plan was high. The top's outline follows from its
real size.

Placement
---------

========== ============ ================== ============== =========== ===========
level      core (um)    instances at start utilization    WNS (ns)    hold (ns)
========== ============ ================== ============== =========== ===========
fmt_part   1132 x 711   51.8%              59.1% placed   +0.555      -0.46
fmt_top    4681 x 1531  50.0%              50.7% placed   +0.795      -0.63
========== ============ ================== ============== =========== ===========

Setup is met at the slow corner with scan flops, clock gates, 5% OCV and the setup
uncertainty in, before any clock tree. Hold is negative because clocks are still ideal
and the SRAMs need about 1 ns of hold on their inputs; the clock tree stage repairs it.

The partition's worst path is the recovery check from ``rst_core_n``, which arrives at
60% of the period from the top, into the timing-set capture registers. The worst
register-to-register path is the channel 1 SRAM read into its capture register
(+1.02 ns). At the top the worst path is the loop-buffer SRAM read into the vector
register (+0.80 ns).

Two problems were found in the layout and fixed before this run. The distribution stage
for partition 3 had drifted to the middle of the die (mean x of 1,885 um against pins
at 3,542 to 3,890 um); placement regions beside each partition's pins brought it to a
mean x of 3,725 um and moved WNS from +0.703 to +0.795 ns. The top grid did not join
the band north of the partitions with the partition row until TopMetal1 pairs were run
down each channel.

A trial global route of the partition left 4 edges over capacity at the west corner of
the channel 0 SRAM; detailed routing was not started in this run.
