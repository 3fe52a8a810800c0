Release 2.0: sign-off runs
==========================

Release 2.0 was signed off at commit 33a36cc in two runs split by grade, as the release
plan allows when one run would take too long. Each ran in a fresh clone of the
repository at that commit, with an empty build folder and an environment of only
``PATH``, ``HOME`` (an empty folder), ``LANG`` and ``PYTHON_EXE``:

* ``make signoff SIGNOFF_ARGS=--release SIGNOFF_GRADES=2g2 SIGNOFF_JOBS=8``, then
  ``make handoff-2g2``: the 2.2 Gb/s grade, release 1.2 as released.
* ``make signoff SIGNOFF_ARGS=--release SIGNOFF_GRADES=2g5 SIGNOFF_JOBS=6``, then
  ``make handoff-2g5``: the 2.5 Gb/s grade.

Both started at 11:47 UTC and ran side by side on the same machine (15 cores), so each
one's time includes the other's load, and CI ran beside them for 20 minutes. The 2.2 Gb/s
run took 274 minutes 7 seconds (release 1.2's own run, alone, 152 minutes 58 seconds),
the 2.5 Gb/s run 118 minutes 28 seconds. Both ended with exit status 0, and so did both
hand-off targets.

The 2.5 Gb/s grade
------------------

The run made the grade's copy, built release 1.0.1's partition (whose routed DEF is the
start of the grade partition's ``[frozen]`` table) and release 1.2's top up to the DEF
that starts the grade top's table, then synthesized, placed, routed and filled both grade
levels at 6.4 ns with their views, and ran the sign-off command with the release bars on
``fmt_part_2g5`` and ``fmt_top_2g5``, then both equivalences with release 1.2's RTL and
the own checks on the grade's layout. It took 118 minutes 28 seconds to the end of the
own checks and ended with exit status 0; ``make handoff-2g5`` then took 25 seconds.

Partition::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        9 of 9 items passed, 60 s
  PASS  equiv        6 of 6 items passed, 124 s
  PASS  slack        63 of 63 items passed, 245 s
  PASS  frozen       2 of 2 items passed, 259 s
  PASS  ir           2 of 2 items passed, 413 s
  PASS  mutants      2 of 2 items passed, 470 s
  PASS  lvs          10 of 10 items passed, 551 s
  PASS  drc          3 of 3 items passed, 670 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fmt_part_2g5: 31 passed; not applicable: rebuilt, levels, faults

(Left out of the excerpt, all PASS: size, structure, coverage, antenna, placement,
crossings, grid, macros, gatesim, rtl, parasitics, electrical, corners, routing, power,
exceptions, clocks, constrained and sdc.) From its report: setup +0.121 ns (func and mbist, slow), hold
+0.456 ns (slow) and +0.156 ns (fast) in every mode; shift setup +12.327 ns at 40 ns;
``frozen`` 0 changes of ports and outline against the released partition; IR 0.125%
(VDD, 1.5 mV) and 0.060% (VSS) against 0.3%; mutants 30 of 30 (100%) and 15 of 20
(75%, control); 54.757 mW at the typical corner; 14,471 cells from synthesis; cell
area 307,575 um2; die 841,481 um2 (at most 841,500); insertion 1.322 ns, clock skew
0.080 ns, port skew 0.047 ns.

Top::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  equiv        6 of 6 items passed, 37 s
  PASS  crossings    12 of 12 items passed, 101 s
  PASS  antenna      1 of 1 items passed, 177 s
  PASS  slack        72 of 72 items passed, 324 s
  PASS  frozen       4 of 4 items passed, 356 s
  PASS  power        4 of 4 items passed, 408 s
  PASS  bench        16 of 16 items passed, 411 s
  PASS  clocks       30 of 30 items passed, 627 s
  PASS  ir           2 of 2 items passed, 635 s
  PASS  coverage     7 of 7 items passed, 637 s
  PASS  mutants      2 of 2 items passed, 1615 s
  PASS  lvs          11 of 11 items passed, 1765 s
  PASS  drc          3 of 3 items passed, 2109 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS fmt_top_2g5: 32 passed; not applicable: rebuilt, faults

(Left out, all PASS: size, structure, placement, rtl, grid, parasitics, electrical,
corners, routing, macros, gatesim, constrained, exceptions and sdc.) From its report:

================================ =============== =============== =============== =========
mode, corner                     setup (ns)      hold (ns)       output hold     recovery
================================ =============== =============== =============== =========
func slow (OCV)                  +0.198          +0.457          +0.658          +1.796
func typical                     +1.123          +0.275          +0.375          +3.489
func fast                        +1.651          +0.151          +0.214          +4.437
mbist slow / typical / fast      as func         as func         as func         as func
shift slow (40 ns)               +2.987 (out)    +0.457          +0.706          +21.244
shift typical                    +4.518 (out)    +0.272          +0.394          +22.602
shift fast                       +4.611 (out)    +0.139          +0.225          +23.377
================================ =============== =============== =============== =========

The worst setup path is ``vec_valid`` into ``u_sequencer.state[2]`` (the port class of
the trial record), and the worst hold in shift the AXI write data into
``u_axi_regs.write_data[10]``. ``frozen``: 0 changes of ports, pins, pin order and outline
against release 1.2's routed top. ``levels``: the grade partition's report says PASS.
Goals: 156.25 Mvectors/s (at least 156.25) and die 7,315,551 um2 (at most 7,316,000).
Port skew of ``clk_core`` 0.274 ns in func at the slow corner (0.290 ns in shift, limit
1.2), ``clk_axi`` 0.120 ns, ``tck`` 0.010 ns; clock slew 63.0 ps (at most 150). IR
0.890% (10.7 mV) at ``u_part0``'s pins on VDD and 0.890% on VSS, against 1.1%.
Mutants 26 of 30 (86.7%, all) and 18 of 20 (90%, control). Power 245.8 mW at the
typical corner (the sign-off count, which takes the flops' clock-pin power twice), 5,483
cells from synthesis, cell area 183,811 um2. LVS compared 202,591 instances, 11,970 nets
and 772 ports; DRC ran 590 rules with density, without the kit's extra rules at this size.

Equivalence and own checks on the grade's layout::

  fmt_part_6_gplace: ... Verdict: EQUIVALENT (exit 0) ...   (placed partition, against release 1.2's RTL)
  fmt_part_11_eco: ... Verdict: EQUIVALENT (exit 0) ...     (routed partition)
  fmt_top_11_eco: ... Verdict: EQUIVALENT (exit 0) ...      (routed top, partitions as black boxes)
  check-xprop PASS: no control output of fmt_top is unknown after reset, on the RTL and the netlist
  SCAN PASS: all 10 chains shift with their recorded lengths (10.5 s)
  CAPTURE PASS: 32 patterns, 11916 flops each through ten chains and 19808 output bits equal to the RTL (5 s)
  check-bist PASS: ten done flags and no fail when clean, each planted stuck cell reported on its own SRAM alone, ...
  activity PASS: workload, idle, two_partitions dumped for power
  insertion: clk_core 11633 sinks, min 1.425, median 3.798, mean 3.806, max 4.419 ns at scan_lockup_5/GATE_N
  insertion: clk_axi 322 sinks, min 2.982, median 3.040, mean 3.046, max 3.178 ns ...
  insertion: maximum 4.419 ns, limit 5.10 ns, PASS
  gating: 11268 of 12015 flops behind clock gates, 93.8%, limit 90.0%, PASS
  flat timing: func   slow  setup WNS    0.103 TNS     0.000, hold WNS    0.456 TNS     0.000 ns
  flat timing: func   fast  setup WNS    1.558 TNS     0.000, hold WNS    0.151 TNS     0.000 ns
  flat timing: shift  slow  setup WNS    2.987 TNS     0.000, hold WNS    0.455 TNS     0.000 ns
  flat timing: shift  fast  setup WNS    4.611 TNS     0.000, hold WNS    0.145 TNS     0.000 ns
  flat timing: mbist  slow  setup WNS    0.103 TNS     0.000, hold WNS    0.456 TNS     0.000 ns
  flat timing: mbist  fast  setup WNS    1.558 TNS     0.000, hold WNS    0.151 TNS     0.000 ns
  flat timing: 0 negative figures in 6 mode and corner pairs, limit 0, PASS
  power: idle standard-cell power 3.4% of full load, limit 15%, PASS
  power: two partitions 50.9% of full load, limit 65%, PASS
  power: full load 212.3 mW at clk_core 6.4 ns (156.25 MHz)
  ir: fmt_part 0 of 6 rail figures over the 0.30% budget at 1x, PASS
  ir: fmt_top 0 of 6 rail figures over the 1.10% budget at 1x, PASS
  ir: VDD both levels workload: partition pins 0.747% at u_part0/VDD (573.8, 383.7) + partition 0.089% = 0.836% (top alone 0.747%), at 1.25x 1.045%, plan 1.75%, limit 2.00%, PASS
  ir: VSS both levels workload: partition pins 0.736% at u_part0/VSS (573.8, 383.6) + partition 0.066% = 0.802% (top alone 0.736%), at 1.25x 1.003%, plan 1.75%, limit 2.00%, PASS
  check_outline: fmt_part DEF passed
  check_outline: fmt_part GDS and LEF passed
  check_outline: fmt_top DEF passed
  check_outline: fmt_top GDS and LEF passed

The activity windows are 512 core cycles at 6.4 ns for the full load and two partitions
and 4,428 cycles for idle. In the own power check at the typical corner, full load
draws 212.297 mW (standard cells 140.257, clock 28.308, SRAMs 72.040), idle 4.726 mW
and two partitions 108.136 mW; the partitions draw 47.1 to 47.6 mW each.

``make handoff-2g5`` wrote ``build/handoff-2g5``: 28 files, 349,730,840 bytes, both
levels' timing views within 0.0072 ns of the routed layouts at each corner, and a
manifest that names the commit, a clean work tree, each level's origin and both
verdicts (``fmt_part_2g5`` and ``fmt_top_2g5`` SIGNOFF PASS, release run, all inputs
equal to this commit's).

The 2.2 Gb/s grade
------------------

The run built the partition and release 1.0.1's top from the RTL to filled GDS, made
release 1.1's and release 1.2's patched copies and ECOs with their views and GDS, and
ran the sign-off command with the release bars on the four configurations, then both
ECO equivalences and the own checks on release 1.2's layout. It ended at 16:21 UTC
with exit status 0, and ``make handoff-2g2`` took 33 seconds.

::

  SIGNOFF PASS fmt_part: 31 passed; not applicable: frozen, rebuilt, levels
      PASS  lock         3 of 3 items passed, 1 s
      PASS  bench        9 of 9 items passed, 34 s
      PASS  equiv        6 of 6 items passed, 78 s
      PASS  slack        63 of 63 items passed, 117 s
      PASS  ir           2 of 2 items passed, 222 s
      PASS  mutants      2 of 2 items passed, 229 s
      PASS  lvs          10 of 10 items passed, 315 s
      PASS  drc          3 of 3 items passed, 420 s
      PASS  faults       6 of 6 items passed, 779 s
  SIGNOFF PASS fmt_top: 32 passed; not applicable: frozen, rebuilt
      PASS  bench        14 of 14 items passed, 187 s
      PASS  slack        72 of 72 items passed, 188 s
      PASS  mutants      2 of 2 items passed, 1072 s
      PASS  drc          3 of 3 items passed, 1540 s
      PASS  faults       6 of 6 items passed, 499 s
  SIGNOFF PASS fmt_top_eco: 33 passed; not applicable: rebuilt
      PASS  frozen       6 of 6 items passed, 253 s
      PASS  bench        16 of 16 items passed, 324 s
      PASS  mutants      2 of 2 items passed, 1173 s
      PASS  goals        6 of 6 items passed, 0 s
      PASS  faults       2 of 2 items passed, 158 s
  SIGNOFF PASS fmt_top_eco2: 33 passed; not applicable: rebuilt
      PASS  equiv        6 of 6 items passed, 34 s
      PASS  slack        72 of 72 items passed, 170 s
      PASS  frozen       6 of 6 items passed, 242 s
      PASS  bench        16 of 16 items passed, 293 s
      PASS  ir           2 of 2 items passed, 500 s
      PASS  mutants      2 of 2 items passed, 1382 s
      PASS  lvs          11 of 11 items passed, 1391 s
      PASS  drc          3 of 3 items passed, 2129 s
      PASS  goals        7 of 7 items passed, 0 s
      PASS  faults       2 of 2 items passed, 217 s
      PASS  record       23 of 23 items passed, 0 s

(Excerpts; every other check of each configuration passed or, where named, did not
apply.) The figures equal those of release 1.2's release run: partition setup
+0.801 ns, hold +0.154 ns, IR 0.105%, 48.431 mW, mutants 100% and 75%, 14,537 cells; the
tops setup +0.409 ns, hold +0.116 ns, IR 0.787% at ``u_part0``'s pins, 217.54 mW, port
skew of ``clk_core`` 0.334 ns in func at the slow corner; release 1.1's ECO 3 cells added
and 11 nets rerouted, release 1.2's 1 cell and 6 nets, ``frozen`` 0 changes of ports,
pins, pin order, outline, placement and clock tree at both, and 1,456 of 1,456 registers
and 620 of 620 outputs of release 1.2's top proved equal to the resynthesized
twice-patched RTL. The mutants differ at the tops: 26 of 30 (all) at each, and 17, 17
and 18 of 20 in control at ``fmt_top``, ``fmt_top_eco`` and ``fmt_top_eco2``, against
17, 18 and 19 in release 1.2's run. The sign-off command draws the mutants in each run;
this draw's control survivors at release 1.2's top are ``mbist_ctrl``'s quiet count and
``edge_start`` held low in ``merge_unit``, as at the grade's top.

Own checks on release 1.2's layout::

  Verdict: EQUIVALENT (exit 0): ...                     (make equiv-eco, release 1.1's netlist)
  Verdict: EQUIVALENT (exit 0): ...                     (make equiv-eco2, release 1.2's netlist)
  check-xprop PASS: no control output of fmt_top is unknown after reset, on the RTL and the netlist
  SCAN PASS: all 10 chains shift with their recorded lengths (13.3 s)
  CAPTURE PASS: 32 patterns, 11916 flops each through ten chains and 19808 output bits equal to the RTL (6 s)
  check-bist PASS: ten done flags and no fail when clean, each planted stuck cell reported on its own SRAM alone, ...
  activity PASS: workload, idle, two_partitions dumped for power
  insertion: maximum 4.452 ns, limit 5.10 ns, PASS
  gating: 11268 of 12015 flops behind clock gates, 93.8%, limit 90.0%, PASS
  flat timing: func   slow  setup WNS    0.407 TNS     0.000, hold WNS    0.419 TNS     0.000 ns
  flat timing: shift  fast  setup WNS    4.574 TNS     0.000, hold WNS    0.107 TNS     0.000 ns
  flat timing: 0 negative figures in 6 mode and corner pairs, limit 0, PASS
  power: idle standard-cell power 3.4% of full load, limit 15%, PASS
  power: two partitions 51.0% of full load, limit 65%, PASS
  power: full load 188.1 mW at clk_core 7.272 ns (137.51 MHz)
  ir: VDD both levels workload: partition pins 0.662% at u_part0/VDD (573.8, 383.7) + partition 0.085% = 0.747% (top alone 0.662%), at 1.25x 0.934%, plan 1.75%, limit 2.00%, PASS
  ir: VSS both levels workload: partition pins 0.652% at u_part0/VSS (573.8, 383.6) + partition 0.070% = 0.722% (top alone 0.652%), at 1.25x 0.903%, plan 1.75%, limit 2.00%, PASS
  check_outline: fmt_top DEF passed
  check_outline: fmt_top GDS and LEF passed

``make handoff-2g2`` wrote ``build/handoff``: 28 files, 353,317,372 bytes, the same size
as release 1.2's folder, with a manifest that names the commit, a clean work tree and
the four verdicts (release run, all inputs equal to this commit's).
