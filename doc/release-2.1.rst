Northwich-FMT release 2.1
=========================

Release 2.1 gives the 2.5 Gb/s grade spare cells at both levels and proves them with a
metal-only ECO of the grade's top. The fix is the STICKY behaviour after an AXI reset
alone: an AXI reset now clears STICKY, with or without a core reset, and STICKY reads 0
until the next accepted START. The 2.2 Gb/s grade keeps release 1.2's layouts and
behaviour, so an AXI reset alone does not clear STICKY there, and the documents list
this as a difference between the grades.

Release 2.1 is commit a8da23b. Its release run, two runs of ``make signoff
SIGNOFF_ARGS=--release`` on clean checkouts of that commit with empty build folders,
split by grade and run side by side, gave SIGNOFF PASS at all seven configurations
(``runs/release-2.1-signoff.rst``, below), with ``[frozen]`` met at both grade levels
and at the ECO (base layers among the keeps), the ECO's goals met, every equivalence
proved and the own checks passing on release 1.2's layout and on the ECO top. ``make
handoff-2g2`` and ``make handoff-2g5`` then wrote both hand-off folders from the same
builds, and ``signoff lock`` passes.

The spare base
--------------

A stage of the grade's flow adds the spares right after global placement
(``6_spares``, ``flow/spares.tcl``), so detailed placement, the clock tree, routing and
fill all see them. The mix, its reasons, the tie cells and the placement are in the
specification ("Spare cells"). In short: 16 cells an island (two ``inv_1``, one
``inv_4``, three ``nand2_1``, three ``nor2_1``, one each of ``and2_1``, ``or2_1``,
``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1`` and ``buf_4``), no flop, inputs tied
low by four ``tielo`` cells of at most eight loads, outputs open, all dont_touch.

================= ======== ======= ========== ============================================
level             islands  spares  tie cells  where
================= ======== ======= ========== ============================================
``fmt_part_2g5``  18       288     72         a 6 by 3 grid over both channels' cells
``fmt_top_2g5``   7        112     28         one beside each of the seven control units
================= ======== ======= ========== ============================================

Both levels were laid out again with the spares in, from the same netlists and settings
as release 2.0, and keep release 2.0's ``[frozen]`` tables: the top against release 1.2's
routed top (ports, pins, pin order, outline), the partition against the released
partition, whose table now keeps pins and pin order too, since release 2.0 took the
partition's pins from the released layout. The partition's whole run below was made
with ports and outline kept; the table with all four keeps passed a run of its own
(``--only frozen``, 4 of 4, 0 changes) after it. The cell
counts, areas, power and IR below include the spares. ``make check-spares`` counts the
spares of each routed level by kind and fails on a missing, resized, swapped, loaded or
untied spare or an overloaded tie cell; it was seen to fail on each of nine bad copies,
and both levels' configurations carry a ``[[fault]]`` entry for it
(``runs/release-2.1-spares.rst``).

The flow's stages ran clean with the spares in at both levels, and on the spare base's
top with its partition the capture check (32 patterns, 11,916 flops) and the insertion
check (4.669 ns against 5.1 ns) pass, so no spare stands where a clock or a scan pairing
expects a register (``make grade-check-capture grade-check-insertion``).

Distances from the control units' registers to the nearest island, on the routed top:

================== ========== ========== ================ ================================
unit               largest    90%        within 100 um    nearest register to its island
================== ========== ========== ================ ================================
``axi_regs``       356.5 um   157.4 um   63%              6.1 um
``sequencer``      147.3 um   106.5 um   82%              12.4 um
``tsm_bridge``     690.1 um   392.1 um   39%              5.8 um
``mbist_ctrl``     53.3 um    45.9 um    100%             13.0 um
``jtag_tap``       463.3 um   92.5 um    96%              7.9 um
``clock_reset``    111.1 um   58.7 um    95%              9.0 um
``stream_fill``    192.0 um   144.6 um   56%              8.9 um
================== ========== ========== ================ ================================

Each island stands beside its unit's registers, within 13 um of the nearest. The larger
units reach far beyond 100 um, because their interface registers sit beside the blocks
they serve (the bridge's request registers above partition 1, the AXI read data toward
the west edge, ``tdo`` at the west edge). In the partition the largest distance from a
channel cell to an island is 136.4 um, and 85% are within 100 um. Pictures with the
islands marked: ``runs/fmt_part_2g5-spares.png`` and ``runs/fmt_top_2g5-spares.png``.

The ECO
-------

``grade/rtl-2.1.patch`` makes the AXI reset set the freeze flag ``sticky_frozen``
instead of clearing it. At gate level the flag's flop (``sg13g2_sdfrbpq_1``, cleared by
the AXI reset) now stores the flag's complement: the spare inverter
``spare_axi_regs_01`` goes between the next state and D, the two gates that read the
flag through an inverter take the flop's Q, and the scan chain keeps the stored value.
The flop keeps its name, and ``inverted_registers.txt`` beside the netlist tells the
capture check its polarity. ``flow/spare_eco.tcl`` finds every net by query, reconnects
the pins, frees the spare's tie-off, reroutes the touched nets incrementally and writes
the spares used. The GDS is streamed and filled again. The record with the queries, the
pins moved and both capture runs is ``runs/release-2.1-eco.rst``.

=============================== ========== ============
goal                            limit      measured
=============================== ========== ============
cells added / removed           0 / 0      0 / 0
cells resized / moved           0 / 0      0 / 0
nets rerouted                   12         5
[frozen]: ports, pins, pin      unchanged  0 changes in each of the seven
order, outline, placement,
base layers, clock tree
=============================== ========== ============

Tests
-----

Release 2.1's bench patch (``grade/bench-2.1.patch``) goes onto the grade's copy, so the
spare base runs it against release 1.2's model and the ECO against release 2.1's
(``grade/model-2.1.patch``). The run ``reset_axi`` adds an AXI reset alone in mid-run, while
stopped after a run that set bits and inside the freeze after a core reset, each on both
``axi_phase`` alignments and each followed by a START refused during BIST, one refused in
test mode and an accepted START, with STICKY read after every step, and the first access
in the first ``clk_axi`` cycle after each reset. On the spare base's function with
release 2.1's model, 22 of those reads fail, all in the mid-run and stopped cases, each
reading ``0000ff00`` where 0 is due; the reads in the freeze after a core reset pass on
both functions (``runs/release-2.1-bench.rst``). Two fault entries of ``fmt_top_2g5_eco``
show it at sign-off: the spare base's RTL and the spare base's routed netlist each fail
``reset_axi`` at cycle 7176.

The ``bist`` run's first ``tck`` phase now starts on a ``tck`` edge: seeds 1 to 100 pass at
6.4 ns, against 97 in release 2.0 (item G-1 closed). The run also checks the BIST run's
length, now stated in the interface ("BIST run": ``vec_ready`` back 2590 or 2591 core
cycles after the start bit's Update-DR), which kills mutant 101.

Mutants, with every survivor's outcome (``runs/release-2.1-mutants-part.rst`` and
``runs/release-2.1-mutants-top.rst``):

==================== ============= ========================================================
configuration        all / control survivors and outcome
==================== ============= ========================================================
``fmt_part_2g5``     100% / 75%    99 proved equal with ``scan_en`` low (eqcheck, ``make
                                   grade-mutant-equiv``), not set aside by sign-off; 91, 92,
                                   94 and 104 listed: each shows at the ports only through
                                   a BIST compare without a read after a core reset, which
                                   the interface does not define
``fmt_top_2g5``      86.7% / 100%  0, 14, 19 and 23 listed (gate held open reloading equal
                                   values, a fail that needs a faulty SRAM cell, a root gate
                                   enable that loads 0 at its first edge in reset); 106 set
                                   aside by sign-off in this run
``fmt_top_2g5_eco``  86.7% / 95%   the same four, and 106 listed: the top never starts a
                                   run while a channel has tails; eqcheck gave no answer
==================== ============= ========================================================

The release run
---------------

==================== ============== ===================================================
configuration        verdict        checks (release run at a8da23b)
==================== ============== ===================================================
``fmt_part``         SIGNOFF PASS   31 passed; not applicable: frozen, rebuilt, levels
``fmt_top``          SIGNOFF PASS   32 passed; not applicable: frozen, rebuilt
``fmt_top_eco``      SIGNOFF PASS   33 passed; not applicable: rebuilt
``fmt_top_eco2``     SIGNOFF PASS   33 passed; not applicable: rebuilt
``fmt_part_2g5``     SIGNOFF PASS   32 passed; not applicable: rebuilt, levels
``fmt_top_2g5``      SIGNOFF PASS   33 passed; not applicable: rebuilt
``fmt_top_2g5_eco``  SIGNOFF PASS   33 passed; not applicable: rebuilt
==================== ============== ===================================================

The 2.5 Gb/s run took 164 minutes and the 2.2 Gb/s run 284 minutes, side by side
on one machine. Before it, each grade configuration had passed a whole run with
``--record`` at commit 8d76cf8, which renewed ``runs/signoff.csv``; the release run's
``record`` check compared every figure with that file and passed, and each figure of the
grade equals that of the earlier runs.

The grade's targets, release 2.0 from its release run (33a36cc) and release 2.1 from its
release run (a8da23b). The own checks ran on the ECO top with the spare base's
partition.

=================================== ============= ================== ==================== ============================
target                              limit         release 2.0        release 2.1          run
=================================== ============= ================== ==================== ============================
throughput, full load               156.25 Mv/s   156.25             156.25               sign-off, all three
setup, slow with OCV, partition     0 ns          +0.121 ns          +0.135 ns            fmt_part_2g5
setup, slow with OCV, top           0 ns          +0.198 ns          +0.102 ns            fmt_top_2g5, fmt_top_2g5_eco
hold, slow / fast, partition        0 ns          +0.456 / +0.156 ns +0.473 / +0.164 ns   fmt_part_2g5
hold, slow / fast, top, func        0 ns          +0.457 / +0.151 ns +0.460 / +0.161 ns   fmt_top_2g5_eco
scan shift, top, setup / hold       0 ns          +2.987 / +0.139 ns +1.816 / +0.161 ns   fmt_top_2g5_eco
setup / hold, flat, both levels     0 ns          +0.103 / +0.145 ns +0.086 / +0.161 ns   check-flat-timing
clock insertion, slow, flat         5.1 ns        4.419 ns           4.669 ns             check-insertion
port skew, top, clk_core, slow      0.5 ns        0.274 ns           0.320 ns             fmt_top_2g5_eco
IR at 1x, partition, sign-off       0.3%          0.125% / 0.060%    0.138% / 0.058%      fmt_part_2g5
IR at 1x, top, sign-off worst node  1.1%          0.890% / 0.890%    0.892% / 0.891%      fmt_top_2g5_eco
IR at 1x, partition, own check      0.3%          0.089% / 0.066%    0.086% / 0.071%      check-ir
IR at 1x, top, own check            1.1%          0.747% / 0.736%    0.749% / 0.737%      check-ir
IR at 1.25x, both levels, own check 2%            1.045% / 1.003%    1.043% / 1.010%      check-ir
IR at 1.25x, sign-off sum           2%            1.269% / 1.188%    1.287% / 1.186%      both sign-off runs
full load, own check, typical       none          212.3 mW           212.8 mW             check-power
idle standard cells / full load     15%           3.4%               3.4%                 check-power
two partitions / full load          65%           50.9%              51.0%                check-power
flops behind clock gates            90%           93.8%              93.8%                check-gating
mutants, all / control, partition   85% / 70%     100% / 75%         100% / 75%           fmt_part_2g5
mutants, all / control, top         85% / 70%     86.7% / 90%        86.7% / 100%         fmt_top_2g5
mutants, all / control, ECO top     85% / 70%                        86.7% / 95%          fmt_top_2g5_eco
cells, partition (synthesis)        21,000        14,471             14,471               synthesis
cells, top (synthesis)              8,250         5,483              5,483 (ECO's: 5,500) synthesis
cell area, partition                none          307,575 um2        310,275 um2          fmt_part_2g5
cell area, top                      none          183,811 um2        188,589 um2          fmt_top_2g5_eco
die area, partition                 841,500 um2   841,481 um2        841,481 um2          fmt_part_2g5
die area, top                       7,316,000 um2 7,315,551 um2      7,315,551 um2        fmt_top_2g5_eco
=================================== ============= ================== ==================== ============================

Pairs are VDD / VSS, or slow / fast corner. Synthesis counts no spare, since the spares
are added after global placement; the cell areas and every power and IR figure include
them. The top's setup fell from +0.198 to +0.102 ns, on the bridge's state register to its
address register in the new placement; the port skew rose from 0.274 to 0.320 ns and
the insertion from 4.419 to 4.669 ns at one lockup latch, each within its limit. The release run made the own checks' activity runs again from
the release commit's bench, after its last change (the BIST length check), and gave the
same figures.

CI
--

``make ci`` runs the function checks of all seven configurations and fails when one of
them ran nothing. ``.ci/run`` passed in 21 minutes 38 seconds on a clean checkout of the
release commit a8da23b with an empty HOME, beside both release runs while their tops
were being filled, and in 17 minutes 17 seconds at 563549b, the release records'
commit, with the machine idle
(``runs/release-2.1-ci.rst``); the limit is 25 minutes.

Open items
----------

* R-1. Six of the seven control units have registers more than 100 um from the nearest
  island (largest 690 um for ``tsm_bridge``). Each island stands beside its unit, within
  13 um of its nearest register, and no further islands were added.
* R-2. Survivors without a killing test: four in the partition (91, 92, 94, 104), four or
  five at the tops (0, 14, 19, 23, and 106 where sign-off does not set it aside), each
  with its reason in the mutant records. 99 is proved only with ``scan_en`` low, and the
  sign-off command still counts it a survivor. The bars are met at every configuration.
* R-3. The ECO stage ran once as a trial in the working tree before its goals were
  committed (``runs/release-2.1-eco.rst``); no sign-off figure of the ECO was read before
  the commit.
* R-4. The ECO's inverter ``_07203_`` keeps its input on the flag's net and drives
  nothing. It costs one load on that net and is reported apart by the flat checks.
* R-5. The ``bist`` change and the new tests are in the grade's copy, so the spare base's
  bench is no longer release 2.0's; release 1.2's run at 7.272 ns is unchanged.
