Northwich-FMT integration notes
===============================

``fmt_top`` is delivered as one hard block. Its 576 serializer outputs leave the south
edge, where the serializers abut it, and every other signal enters or leaves on the west
edge. Inside it, four ``fmt_part`` partitions stand in a row along the south edge,
``u_part0`` at the west end and ``u_part3`` at the east end, and the two loop-buffer
SRAMs lie against the north edge at the west end. Ports and registers are defined in the
interface page, and sizes and budgets in the specification.

These notes serve both hand-off folders: ``build/handoff`` holds the top of release 1.3,
laid out at 7.272 ns for the 2.2 Gb/s grade, and ``build/handoff-2g5`` the top of release
2.2, laid out at 6.4 ns with spare cells for the 2.5 Gb/s grade, each with its grade's
partition. The two tops have the same outline, ports, pins and supply grid. The clocks and
port budgets below are the 2.2 Gb/s grade's; the 2.5 Gb/s grade's are in the
specification, section "2.5 Gb/s grade".

The tables below marked as taken from the layout are written by
``scripts/handoff/layout_facts.tcl`` (``make layout-facts``) from the routed database and
the abstract of each level: into ``doc/integration_layout.rst`` from release 1.3's top
and partition, and into ``doc/integration_layout_2g5.rst`` from release 2.2's. The commit
they were taken from stands at the head of each file. The two files' tables are the same
line for line, so the notes include release 1.3's. Figures of timing, scan and IR drop
are given for both tops, each with the run that measured it.

Outline
-------

The outline was fixed at RTL freeze and is the ``SIZE`` of the block's LEF. Taken from
the layout:

.. include:: integration_layout.rst
   :start-after: .. fmt_top outline start
   :end-before: .. fmt_top outline end

The partitions stand four rows (15.12 um) above the core's south edge, which lies one
row (3.78 um) above the die's, so 18.90 um above the south edge. Those four rows hold the
port buffers of the ``ser_`` outputs, one under each partition pin.

Pins
----

Every signal pin lies on the die edge. The ``ser_`` outputs are on Metal4, and the west
pins on Metal3 and Metal5, with ``clk_core`` on Metal5. Taken from the layout:

.. include:: integration_layout.rst
   :start-after: .. fmt_top windows start
   :end-before: .. fmt_top windows end

Window p carries channels 2p and 2p+1 (``ser_drive``, ``ser_enable`` and ``ser_strobe``
bits 32p to 32p+31, and vernier bits 8p to 8p+7). Each top port sits straight below the
partition pin that it comes from, so a window follows its partition's own output
window. The windows are narrower than the first estimate of 415 um with a pin every 2.9
um: the pins are packed two Metal4 tracks apart (0.96 um) in groups, over about 245 um
east of the partition's channel 1 SRAM. The serializers' inputs must meet that pitch on
Metal4, or the chip must fan the wires out below the edge.

The single pins that the chip wires one by one are these:

.. include:: integration_layout.rst
   :start-after: .. fmt_top single start
   :end-before: .. fmt_top single end

Power
-----

The supply nets are VDD and VSS, with the SRAM array supply joined to VDD inside the
block. The block's supply pins are its TopMetal2 stripes:

.. include:: integration_layout.rst
   :start-after: .. fmt_top supply_pins start
   :end-before: .. fmt_top supply_pins end

The narrow pair (4.5 um) lies over the port-buffer rows at the south edge, and the wide
stripes (10 um, 50 um pitch) cover the rest. The block's IR analysis feeds the grid at
six taps per net, three on the north edge and three on the south edge, at a sixth, half
and five sixths of the width, on the northmost and southmost wide stripe of the net.
The chip must connect each of them:

.. include:: integration_layout.rst
   :start-after: .. fmt_top taps start
   :end-before: .. fmt_top taps end

The block's static IR limit (2% at 1.25 times full-load power) counts from these taps
inward. The drop of the chip's grid up to the taps is the chip's own. Of the block's 2%,
the top takes at most 0.9% at full load and a partition 0.5% in the 2.2 Gb/s grade, and
1.1% and 0.3% in the 2.5 Gb/s grade; the worst point of the top is at a partition's
supply pins, where the partition's own drop adds to the feed:

======= ============================================ ====== ====== ============================
release figure, full load at the typical corner      VDD    VSS    run
======= ============================================ ====== ====== ============================
1.3     top, at the partitions' pins, 217.3 mW       0.787% 0.787% sign-off ``fmt_top_r13``
1.3     top, at the partitions' pins, 187.6 mW       0.657% 0.648% ``check-ir``
1.3     a partition's own drop, 48.43 mW             0.105% 0.055% sign-off ``fmt_part``
1.3     a partition's own drop, 41.9 mW              0.082% 0.069% ``check-ir``
1.3     both levels at 1.25 times, sign-off readings 1.116% 1.052% the two above
1.3     both levels at 1.25 times, own check         0.924% 0.896% ``check-ir``
2.2     top, at the partitions' pins, 246.6 mW       0.892% 0.892% sign-off ``fmt_top_2g5_r22``
2.2     top, at the partitions' pins, 212.8 mW       0.744% 0.733% ``check-ir``
2.2     a partition's own drop, 54.85 mW             0.138% 0.058% sign-off ``fmt_part_2g5``
2.2     a partition's own drop, 47.4 mW              0.084% 0.071% ``check-ir``
2.2     both levels at 1.25 times, sign-off readings 1.288% 1.187% the two above
2.2     both levels at 1.25 times, own check         1.036% 1.005% ``check-ir``
======= ============================================ ====== ====== ============================

The sign-off command reads the flops' clock power twice and so takes 48.43 mW for a
partition of the 2.2 Gb/s grade and 54.85 mW for one of the 2.5 Gb/s grade, where the own
check, which reads the kit's tables once, takes 41.9 mW and 47.4 mW
(runs/release-1.0.1-edge-ir.rst gives the cause). All four sums stay inside the plan's
1.75% and the limit of 2%; the chip's grid up to the taps is not part of them.

Keep-outs
---------

The abstract blocks every layer from Metal1 to TopMetal2 over the whole block, so the
chip routes nothing across it and reaches the pins only at the edge. Taken from the
abstract:

.. include:: integration_layout.rst
   :start-after: .. fmt_top keepouts start
   :end-before: .. fmt_top keepouts end

No shape of the block lies outside its outline, on any layer, in the DEF, the GDS or the
LEF (``make check-outline``). On the south edge, where the serializers abut, the only
shapes on the edge itself are the ``ser_`` pins on Metal4. The core starts one row
(3.78 um) above the edge, and the lowest shapes above it are the grid's, with the signal
wires from the pins to their buffers in between. Taken from the layout:

.. include:: integration_layout.rst
   :start-after: .. fmt_top south_edge start
   :end-before: .. fmt_top south_edge end

The block keeps 10.08 um of core inset free of cells on the west and east edges and
6.30 um on the north edge.

Clocks and insertion
--------------------

``clk_core`` (137.5 MHz) is the only functional clock port. ``clk_axi`` is ``clk_core``
behind a clock gate inside the block and is not a port. ``tck`` (20 MHz) is asynchronous
and reaches only the TAP. In scan shift the tester drives ``clk_core`` at 25 MHz, and it
then clocks every scanned register, the AXI domain included.

Every port budget of the block counts from the mean clock arrival at its registers, so
the serializers' clock must arrive at that mean, and the chip balances its own tree to
the figures below of the top that it takes. The insertion delay from the ``clk_core``
port to any register or SRAM clock pin is at most 5.1 ns at the slow corner.

======= ===================================================== ============ ======= ===== ===================
release figure (ns)                                           slow         typical fast  measured by
======= ===================================================== ============ ======= ===== ===================
1.3     mean arrival at the top's ``clk_core`` port registers 3.957        2.392   1.534 sign-off, clocks
2.2     mean arrival at the top's ``clk_core`` port registers 3.717        2.328   1.573 sign-off, clocks
1.3     mean arrival at the top's AXI port registers          2.642        1.595   1.020 sign-off, clocks
2.2     mean arrival at the top's AXI port registers          2.718        1.736   1.206 sign-off, clocks
1.3     arrival at the ``ser_`` launching registers           4.16 to 4.35               ``check-insertion``
2.2     arrival at the ``ser_`` launching registers           3.70 to 4.06               ``check-insertion``
1.3     arrival at the AXI registers, flat                    2.74 to 2.81               ``check-insertion``
2.2     arrival at the AXI registers, flat                    2.82 to 2.88               ``check-insertion``
1.3     largest insertion, flat                               4.771                      ``check-insertion``
2.2     largest insertion, flat                               4.766                      ``check-insertion``
1.3     ``ser_drive[0]`` clock to output at 10 fF, max        5.395        3.297   2.150 view check
2.2     ``ser_drive[0]`` clock to output at 10 fF, max        4.875        3.066   2.081 view check
1.3     ``ser_drive[0]`` clock to output at 10 fF, min        4.847        2.966   1.937 view check
2.2     ``ser_drive[0]`` clock to output at 10 fF, min        4.373        2.754   1.874 view check
======= ===================================================== ============ ======= ===== ===================

These come from the routed tops that the hand-off folders carry. The mean arrivals are
the sign-off command's ``clock_arrival_CLOCK_func_CORNER_ns`` on the top, the mean over
the registers that the ports of each clock reach, from which the constraints count the
port budgets. The AXI ports count from the AXI registers, which the AXI clock gate's
branch clocks ahead of the core registers (by 1.3 ns in release 1.3 and 1.0 ns in
release 2.2 at the slow corner), and every other ``clk_core`` port from the core
registers. The flat figures read both netlists with the hand-off parasitics at the slow
corner; the ``ser_`` rows span the 576 output-stage registers of the four partitions in
the check's list of every clock sink. The clock-to-output figures are from the top's
timing views, which agree with full timing of the layout to within 7.2 ps in release 1.3
(7.2 ps at the slow corner, 1.9 ps at the typical and 1.2 ps at the fast one) and 5.8 ps
in release 2.2 (5.8, 2.2 and 2.2 ps).

Port budgets and loads
----------------------

The block was closed with the budgets below. The chip's side of each path may take the
budget, counted from the block's mean clock arrival: an input must be at its pin by then,
and an output's receiver gets that much before its next edge. The block took the rest of
the period less the 0.22 ns setup uncertainty. Every output was timed into 10 fF
(``set_load 0.010``), and every input driven by ``sg13g2_buf_4``. The least delays are
zero: an input may change at the mean clock arrival and no earlier, and an output changes
no earlier than that, so any hold time of the chip's receiving registers must come from
its own wiring.

====================================== ====== ========== ================ ================================
ports                                  dir    clock      budget (ns)      note
====================================== ====== ========== ================ ================================
``vec_valid``, ``vec_data``            in     clk_core   3.6
``vec_ready``, ``axi_phase``           out    clk_core   3.6
``ser_*``                              out    clk_core   2.6              the serializers abut the block
``s_axi_*``                            in/out clk_axi    6.5              clk_core in shift
``jtag_tms``, ``jtag_tdi``             in     tck        20.0
``jtag_tdo``                           out    tck        20.0             changes on falling tck
``scan_en``, ``scan_in``, ``scan_out`` in/out clk_core   40% of a period  2.909 in func, 16.0 in shift
``rst_core_n``, ``axi_rst_n``          in     none       one core period  asynchronous, no hold relation
``trst_n``                             in     none       one core period  asynchronous, no hold relation
====================================== ====== ========== ================ ================================

The AXI phase
-------------

The AXI4-Lite port runs at half the core rate on the internal ``clk_axi``. The AXI
master must run on ``clk_core`` and use ``axi_phase`` as its clock enable, in functional
and test mode alike. ``clk_axi`` rises at the end of each core cycle in which
``axi_phase`` is high, and the master samples the block's outputs and changes its own
outputs only on those core edges. The interface page gives the rule in full (sections
"Clocks and resets" and "Test mode"). The AXI ports have 6.5 ns against ``clk_axi``, and
``axi_phase`` itself has the stream's 3.6 ns against ``clk_core``.

``clk_axi`` stops low while ``axi_rst_n`` is asserted and restarts after the release.
The master must take the phase from ``axi_phase`` again after every AXI reset and never
count core cycles on its own.

Resets
------

The three reset pins (``rst_core_n``, ``axi_rst_n``, ``trst_n``) are asynchronous and
active low, and each is synchronized inside to its own clock. ``rst_core_n`` and
``axi_rst_n`` must each stay low for at least two ``clk_core`` cycles while ``clk_core``
runs. ``trst_n`` acts at once and needs no tck. At power-up all three are asserted, and
no order of release is needed. Each reset acts on its own domain only. The interface page lists what each does, and the
specification, section "Resets", gives the timing.

Test mode and scan
------------------

All test control goes through the TAP (IEEE 1149.1, 4-bit instruction register, IDCODE
0x1F0A8001). Test mode is entered as follows:

1. Release the resets with ``clk_core`` running at the shift rate (25 MHz).
2. Load the instruction TEST_CTRL (0010) and shift 01 into its data register (bit 0 test
   mode, bit 1 BIST start). The bit takes effect on Update-DR.
3. Wait a few core cycles, then load BIST_STATUS (0011) and check that bit 22 reads 1,
   which is test mode as the core sees it.
4. Raise ``scan_en`` and shift. Change ``scan_in`` and ``scan_en`` within 16 ns after a
   rising ``clk_core`` edge, and take ``scan_out`` from 24 ns after it up to the next
   rising edge.

``scan_en`` must be low whenever test mode changes, so it is raised only in step 4 and is
low again before scan is ended (interface page, section "Test mode"). It does nothing
outside test mode. In test mode the reset pins act directly on the registers, without
their synchronizers, and every clock gate follows ``scan_en``, so a shift clocks every
chain. The ten chains are listed below, taken from the layout. Chains 0 and 1 are the
top's, and chains 2 + 2p and 3 + 2p run through partition p.

.. include:: integration_layout.rst
   :start-after: .. fmt_top chains start
   :end-before: .. fmt_top chains end

A chain takes as many shifts as it has flops. Its lockup latches, placed where it passes
from one clock branch to another, hold a bit for half a cycle and add no shift. The
shift order of every chain is in the hand-off files ``fmt_top_scan_chains.txt`` and
``fmt_part_scan_chains.txt``: one line per element, position 0 next to ``scan_in``, with
the branch that clocks it. A partition chain's elements are in the partition's file, and
the top's line for that chain names the partition instance and chain. The longest chain
has 1,321 flops, so a full load takes 1,321 shifts (52.8 us at 25 MHz).

A capture is one ``clk_core`` pulse at the same 40 ns period, with ``scan_en`` low and
test mode still set. The tester holds ``rst_core_n`` and ``axi_rst_n`` high through shift
and capture, because in test mode they act on the registers directly. The block is timed
for capture in its shift mode, whose constraints leave ``scan_en`` free. ``scan_out`` is
gated by the test enable and reads 0 while ``scan_en`` is low, so ``scan_en`` must be
high again before the first unload bit is measured. The SRAMs are not scanned, so ATPG
must treat their read data as unknown in capture.

The ``ser_`` outputs carry no meaning in test mode. Shift leaves the sequencer and the
output registers in whatever state the last pattern loaded, and a capture can issue a
vector to the ``ser_`` ports, so the serializers must ignore them until scan has ended.
The SRAMs' enables come from scanned registers as well, so their contents are undefined
after scan. The core runs no pattern in test mode. With ``scan_en`` low the AXI port works
there as in functional mode, but a START is refused (interface page, sections "Test
mode" and "Requests that meet").

Scan is ended as follows:

1. With ``scan_en`` low and test mode still set, pulse ``rst_core_n`` and ``axi_rst_n``
   low for at least two ``clk_core`` cycles. Both act directly in test mode, so the
   sequencer, the pipeline and the AXI registers are cleared whatever the last pattern
   left in them.
2. Shift 00 into TEST_CTRL (0010), or pulse ``trst_n``, to clear test mode.
3. Load BIST_STATUS (0011) and check that bit 22 reads 0.

The core is then stopped and stays stopped until the next START. The AXI registers are
back at their reset values and the SRAM contents are undefined, so the run registers, the
vectors and the timing sets are loaded again before that START.

The project's own simulations of the final netlists cover shift through all ten chains,
and load, capture and unload of 32 random patterns compared flop by flop with the RTL
loaded with the same state. They measure no fault coverage, because no ATPG tool was
used, and they run without delays. The TAP's flops, the synchronizers' first stages and
the lockup and clock-gate latches are not compared in capture.

Memory BIST
-----------

One BIST run tests all ten SRAMs with March C- (about 10 operations for each of the 256
addresses, some 19 us at 137.5 MHz). It runs on ``clk_core`` at the functional rate:

1. Stop the pattern (CONTROL.STOP), hold ``vec_valid`` low, and wait until STATUS reads
   RUNNING, DRAINING, FILL_PARTIAL and TSM_BUSY low.
2. Load TEST_CTRL (0010) and shift 10 into it (BIST start, test mode off).
3. Load BIST_STATUS (0011) and read it until bit 20 (running) has been seen high and is
   low again.
4. The run passes when all ten done bits (19:10) are set and all ten fail bits (9:0) are
   clear. Bit k belongs to SRAM k: 0 and 1 are the loop buffer (channels 0 to 3, then 4
   to 7), and 2 + c is the timing-set SRAM of channel c.
5. Shift 00 into TEST_CTRL, then load the vectors and timing sets again, because BIST
   leaves the SRAM contents undefined.

A start that arrives while the pattern runs or an access is pending is refused, and bit
21 then reads 1. Clearing the start bit during the March, or ``trst_n``, aborts the run.
The SRAMs then leave their BIST port with both memory enables low, the done bits stay
low, the functional ports work at once, and a new run can be started by setting bit 1
again. The contents are undefined, as after a whole run. The final netlists were
simulated through a clean run, a stuck cell planted in each SRAM in turn (each reported
on that SRAM alone), and a run aborted by ``trst_n`` in the fourth March element followed
by a clean run. The same results can be read over AXI in BIST_RESULT.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into ``build/handoff``, one
folder per level, and ends with ``build/handoff/MANIFEST``. The manifest gives each
file's size and sha256, the commit that was built and whether the work tree differed from
it, the agreement of each timing view with its layout, and each level's sign-off verdict
where the sign-off report's inputs are those of the same commit ("not run" otherwise).

=================================== ========================================================
file                                contents
=================================== ========================================================
LEVEL.gds                           the layout with metal fill, the partitions, SRAMs and
                                    cells merged in
LEVEL.lef                           the abstract: outline, pins and obstructions
LEVEL.v                             the final netlist without physical cells (fill, decap,
                                    taps, antenna diodes), for timing and equivalence
LEVEL_physical.v                    the final netlist with every cell and the supply
                                    connections, for LVS
LEVEL_CORNER.lib                    the timing view at one corner
LEVEL_CORNER.spef                   the parasitics at one corner
LEVEL_MODE.sdc                      the constraints of one mode
LEVEL_scan_chains.txt               the scan chains in shift order
=================================== ========================================================

The corners are those of sign-off: ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The SRAMs' own views are the kit's ``RM_IHPSG13_1P_256x48_c2_bm_bist``
and ``RM_IHPSG13_1P_256x64_c2_bm_bist``, and the chip's flow must read them from the kit.
Their fast corner is named ``fast_1p32V_m55C`` in the kit.

The parasitics are extracted from the routed layout with the kit's rules, as sign-off
extracts them. Ground and coupling capacitance are 12% above nominal at the slow corner
and 12% below at the fast one, and resistance is nominal at all three. Each timing view
is written from its own corner's parasitics, in a session that loads that corner alone.
Its delay arcs carry no derate, so the chip applies its own, while its setup and hold
arcs already hold the block's 5% derates inside. Read each view with the chip's derates
and propagated clocks: the view's clock tree arcs give the latency only to a propagated
clock.

The constraints of each mode are the block's own, written from the routed layout. The
port budgets count from one register near the mean arrival at both timing corners
(``-reference_pin``), so the files name that register's clock pin and need the final
netlist beside them. ``func`` and ``mbist`` have the same constraints. The reasons for
the exceptions stand in the repository's ``constraints/`` files.

To time the top flat, read ``fmt_part.v`` and ``fmt_top.v``, link ``fmt_top``, read the
top's parasitics, and read the partition's once for each of ``u_part0`` to ``u_part3``
with ``read_spef -path``. With the netlists without physical cells, a timer warns about
the parasitics of the antenna diodes, which those netlists leave out. The diodes only
load their nets by their pin capacitance.

The partition
-------------

The partition's views are handed over beside the top's, for flat timing of the top and
for a look inside it. It is placed four times in the same orientation and is not meant
to be placed by the chip. Its outline, SRAMs and pins, taken from the layout:

.. include:: integration_layout.rst
   :start-after: .. fmt_part outline start
   :end-before: .. fmt_part outline end

.. include:: integration_layout.rst
   :start-after: .. fmt_part windows start
   :end-before: .. fmt_part windows end

Its supply pins are TopMetal1 stripes, which the top's TopMetal2 grid crosses, and its
abstract blocks Metal1 to TopMetal1 over the whole outline:

.. include:: integration_layout.rst
   :start-after: .. fmt_part supply_pins start
   :end-before: .. fmt_part supply_pins end

Open items
----------

* The block's sign-off IR reading at the partitions' supply pins is 0.787% in release 1.3
  against the top's 0.9% share at full load, and 0.892% in release 2.2 against its 1.1%.
  The chip's own grid up to the taps is outside the block's 2% limit and must be
  budgeted by the chip.
* The README of the repository lists the other known weaknesses, none of which fails a
  check.
