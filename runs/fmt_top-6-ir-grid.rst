Top: TopMetal2 over the port-buffer rows
=========================================

The own IR check on the routed top failed on VDD at full load (219 mW in the workload
window), with VSS well inside the top's 0.9% share::

  ir: fmt_top workload VDD worst cell pin FILLER_0_9571/VDD at (4606.1, 3.8) um, 16.969 mV (grid 17.000 mV)
  ir: fmt_top   workload         VDD     219.00   16.969  1.414%  0.90% FAIL
  ir: fmt_top   workload         VSS     219.00    6.716  0.560%  0.90% PASS

The partitions stand 15.12 um above the south edge, and the four rows below them hold
the 576 port buffers of the ``ser_`` ports. The TopMetal2 grid was 20 um stripes at a
50 um pitch, starting with a VSS stripe centred at y = 10 um that covered those rows.
The first VDD stripe (25 to 45 um) lay over the partitions. The TopMetal1 stubs in the
rows (y 3.15 to 11.97 um) joined the Metal1 rails but had no VDD TopMetal2 above them,
so the rows got their VDD only through Metal1 from the TopMetal1 pairs in the channels,
about 1,180 um apart. The worst point was at the east end, where the last partition
reaches the core edge and no channel feeds the rows from that side.

The grid now has a narrow VSS and VDD TopMetal2 pair over the rows, 4.5 um wide with a
2 um gap (VSS 0.5 to 5.0 um, VDD 7.0 to 11.5 um). The TopMetal1 in the rows (the stubs
and the channel pairs) joins the stripe of its own net through a 2 by 2 TopVia2 array,
95 a rail. The wide pattern moved up by 16.5 um, so that its first VSS stripe (16.5 to
36.5 um) keeps 5 um from the narrow VDD stripe, as TM2.bR asks of TopMetal2 wider than
5 um. The northmost wide stripes are now VSS at 1526.5 um and VDD at 1501.5 um. The partitions' TopMetal1 pins get the same
number of TopVia2 arrays as before (3,132). The taps stay on the northmost and
southmost wide stripe of each rail. The grid stage now skips the narrow pair when it
writes them, and the sign-off configuration takes the new points.

The VSS drop at the partition pins, which the check reports but does not judge, fell
from 18.6 mV to 5.0 mV, because the first wide VSS stripe now crosses the pins' south
ends.

Results
-------

Drops are the own check's at the typical corner (1.2 V) in the workload window. The
after column uses fresh activity on the rebuilt netlists, and full load is 219 mW in
both. The 1.25x rows add both levels at 1.25 times full load.

==================================== ================== ==================
figure                               before             after
==================================== ================== ==================
top VDD, 0.9% share                  16.969 mV, 1.414%  3.054 mV, 0.255%
top VSS, 0.9% share                  6.716 mV, 0.560%   3.736 mV, 0.311%
partition VDD, 0.5% share            0.475 mV, 0.040%   0.475 mV, 0.040%
partition VSS, 0.5% share            0.390 mV, 0.033%   0.390 mV, 0.033%
VDD at 1.25x, both levels            1.817%             0.368%
VSS at 1.25x, both levels            0.740%             0.430%
top VDD at the partition pins        5.014 mV           4.775 mV
top VSS at the partition pins        18.629 mV          5.014 mV
==================================== ================== ==================

The worst top points after the change are at the east end of the rows, on both rails::

  ir: fmt_top workload VDD worst cell pin FILLER_0_9253/VDD at (4451.8, 3.8) um, 3.054 mV (grid 4.770 mV)
  ir: fmt_top workload VSS worst cell pin block_diode_1239/VSS at (4435.9, 0.0) um, 3.736 mV (grid 5.010 mV)

The routing changed, because the top reran from its grid stage. The sign-off command
was run on the new layout with ``--only grid,routing,ir,drc``, then with
``slack,electrical`` and with ``antenna,clocks,lvs``. Its own IR figure covers only the
top's cells (23.7 mW).

============================= ================ ================
figure                        before           after
============================= ================ ================
ir VDD                        1.04 mV, 0.087%  1.09 mV, 0.090%
ir VSS                        1.02 mV, 0.085%  1.35 mV, 0.113%
setup slack (ns)              +0.682           +0.725
hold slack (ns)               +0.135           +0.139
port skew (ns, at most 0.5)   0.234            0.485
grid, routing, electrical     pass             pass
antenna, clocks, LVS          pass             pass
DRC, partition as black box   pass             pass, 0 markers
============================= ================ ================

Its earlier IR figure was taken over the whole workload run (16.47 mW), and the new one
over the sustained window, so the two differ in load as well as in grid. Port skew is
still within its limit, but with 15 ps left, since the tree was built again.

Open points
-----------

Both levels use ``flow/grid.tcl``, so the partition reran from its grid stage too. Its
routed DEF came out the same as the one its last sign-off run read, so its own figures
above are unchanged.

The TopMetal2 cover is 79.0% of the die (79.7% before), over the kit's 70% global
maximum (TM2.d). The sign-off DRC leaves density out at the top, so this was not checked,
and it is the same with the old grid.

The first DRC run failed on a single rule, with 2,048 markers in each partition and none
elsewhere::

  fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (4669.33, 649.74) in fmt_top, ...

They lie on Metal1 pin boxes inside the kit's 256x64 SRAM, which start 1 nm off the grid
(a box at (0.001, 3.9) um in RM_IHPSG13_1P_BLDRV). The partition's own sign-off run was
being repeated at the time and had no report yet, so the top's run checked inside the
partition, where that SRAM is not a black box. The other rules found nothing on the
flattened layout. A second DRC run, once the partition's report was back with its DRC
passed, took the partition as a black box again and passed with no markers.

Not run on the new layout: the bench, gate simulation, equivalence and the whole run
with ``--record``. The strict antenna deck was not run either.
