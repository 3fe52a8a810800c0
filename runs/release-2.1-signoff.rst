Release 2.1: sign-off runs
==========================

Release 2.1 was signed off at commit a8da23b in two runs split by grade, as the release
plan allows. Each ran in a fresh clone of the repository at that commit, with an empty
build folder and an environment of only ``PATH``, ``HOME`` (an empty folder), ``LANG``
and ``PYTHON_EXE``:

* ``make signoff SIGNOFF_ARGS=--release SIGNOFF_GRADES=2g2 SIGNOFF_JOBS=8``, then
  ``make handoff-2g2``: the 2.2 Gb/s grade, release 1.2 as released.
* ``make signoff SIGNOFF_ARGS=--release SIGNOFF_GRADES=2g5 SIGNOFF_JOBS=6``, then
  ``make handoff-2g5``: the 2.5 Gb/s grade, the spare base and release 2.1's ECO.

Both started at 21:57 UTC and ran side by side on the same machine (15 cores), so each
one's time includes the other's load; CI ran beside them for 22 minutes, while their
tops were being filled (``runs/release-2.1-ci.rst``).

==================== ============== ======================================================
configuration        verdict        checks (release run at a8da23b)
==================== ============== ======================================================
``fmt_part``         SIGNOFF PASS   31 passed; not applicable: frozen, rebuilt, levels
``fmt_top``          SIGNOFF PASS   32 passed; not applicable: frozen, rebuilt
``fmt_top_eco``      SIGNOFF PASS   33 passed; not applicable: rebuilt
``fmt_top_eco2``     SIGNOFF PASS   33 passed; not applicable: rebuilt
``fmt_part_2g5``     SIGNOFF PASS   32 passed; not applicable: rebuilt, levels
``fmt_top_2g5``      SIGNOFF PASS   33 passed; not applicable: rebuilt
``fmt_top_2g5_eco``  SIGNOFF PASS   33 passed; not applicable: rebuilt
==================== ============== ======================================================

``rebuilt`` does not apply because no view is committed; ``levels`` does not apply where
no hardened block is read. ``frozen`` does not apply at release 1.0.1's partition and top, which freeze nothing. In a release run nothing may be open:
``signoff/pending`` has no row, and the ``lock`` check passed in each configuration.

The 2.5 Gb/s grade
------------------

The run made the grade's copy and release 2.1's copy, built release 1.0.1's partition
and release 1.2's top up to the DEFs that start the grade levels' ``[frozen]`` tables,
then synthesized, placed (with the spares added after global placement), routed and
filled both levels of the spare base at 6.4 ns with their views, resynthesized release
2.1's patched RTL, ran the ECO stage on the spare base's routed top and filled and
streamed it again. It ran the sign-off command with the release bars on
``fmt_part_2g5``, then on ``fmt_top_2g5`` and ``fmt_top_2g5_eco`` side by side, then the
equivalences, the spare check and the own checks on the ECO top with the spare base's
partition. It took 164 minutes 2 seconds (21:57:24 to 00:41:26 UTC) and ended with exit
status 0; ``make handoff-2g5`` then took 36 seconds, also with exit status 0.

``fmt_part_2g5``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        9 of 9 items passed, 41 s
  PASS  equiv        6 of 6 items passed, 72 s
  PASS  frozen       4 of 4 items passed, 133 s
  PASS  slack        63 of 63 items passed, 229 s
  PASS  gatesim      12 of 12 items passed, 238 s
  PASS  ir           2 of 2 items passed, 342 s
  PASS  lvs          10 of 10 items passed, 377 s
  PASS  mutants      2 of 2 items passed, 395 s
  PASS  drc          3 of 3 items passed, 508 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  faults       1 of 1 items passed, 5 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fmt_part_2g5: 32 passed; not applicable: rebuilt, levels

  frozen   ports: 0 changes
  frozen   pins: 0 changes
  frozen   pin_order: 0 changes
  frozen   outline: 0 changes
  slack    setup/func/slow_1p08V_125C: 0.13476 ns (at least 0), u_channel1.u_sram.u_macro/A_DOUT[41] to u_channel1.timing_set[41]$_DFF_PN0_/D
  slack    hold/func/slow_1p08V_125C: 0.47289 ns (at least 0), march_check[1]$_DFF_PN0_/Q to march_check[2]$_DFF_PN0_/D
  slack    hold/func/fast_1p32V_m40C: 0.16376 ns (at least 0), march_check[1]$_DFF_PN0_/Q to march_check[2]$_DFF_PN0_/D
  slack    setup/shift/slow_1p08V_125C: 12.532 ns (at least 0), scan_en to u_channel0.timing_set[25]$_DFF_PN0_/SCE
  clocks   port_skew/func/slow_1p08V_125C/clk_core: 0.052174 ns (at most 0.5), ...; 0 of 2641 port registers over
  ir       drop/VDD: 0.13783 % (at most 0.3), 1.65 mV at u_channel0.u_merge_unit.merged_strobe_code[187]$_DFF_PN0_ (1132.85, 419.088)
  ir       drop/VSS: 0.05775 % (at most 0.3), 0.693 mV at _19916_ (892.91, 446.287)
  power    total: 54.85 mW on the run test=workload, mode func, corner typ_1p20V_25C
  mutants  all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
  mutants  control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent); ...
  faults   spare_resized: the command exited with 1 and printed 'spare_channels_2_1_00: master sg13g2_inv_2, expected sg13g2_inv_1 (resized)'
  goals    die_area_um2: 8.4148e+05 (at most 8.415e+05)

(Left out of the excerpts, all PASS: size, design, structure, coverage, placement,
crossings, antenna, grid, rtl, macros, parasitics, electrical, corners, routing, power,
exceptions, clocks, constrained and sdc.) Output hold +0.184 ns and recovery +0.403 ns
at their worst corners; clock slew 51.8 ps (at most 150); LVS compared 47,491 instances,
19,068 nets and 355 ports; DRC ran 590 rules with density. Survivors: 91, 92, 94, 99 and
104, all control, as in ``runs/release-2.1-mutants-part.rst``.

``fmt_top_2g5`` (the spare base's top)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 24 s
  PASS  slack        72 of 72 items passed, 279 s
  PASS  frozen       4 of 4 items passed, 361 s
  PASS  bench        16 of 16 items passed, 507 s
  PASS  clocks       30 of 30 items passed, 595 s
  PASS  gatesim      24 of 24 items passed, 619 s
  PASS  ir           2 of 2 items passed, 933 s
  PASS  lvs          11 of 11 items passed, 1349 s
  PASS  mutants      2 of 2 items passed, 1617 s
  PASS  drc          3 of 3 items passed, 2110 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 10 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS fmt_top_2g5: 33 passed; not applicable: rebuilt

  frozen   ports: 0 changes
  frozen   pins: 0 changes
  frozen   pin_order: 0 changes
  frozen   outline: 0 changes
  slack    setup/func/slow_1p08V_125C: 0.10158 ns (at least 0), u_tsm_bridge.state[1]$_DFFE_PN0P_/Q to u_tsm_bridge.tsm_addr[3]$_DFFE_PN0P_/D
  slack    hold/func/slow_1p08V_125C: 0.45961 ns (at least 0), u_stream_fill.write_data[17]$_DFFE_PN0P_/Q to u_loop_buffer.u_sram_low.u_macro/A_DIN[17]
  slack    hold/func/fast_1p32V_m40C: 0.16115 ns (at least 0), u_jtag_tap.dr_shift[1]$_DFFE_PN0P_/Q to u_jtag_tap.bist_start$_DFFE_PN0P_/D
  slack    setup/shift/slow_1p08V_125C: 16.539 ns (at least 0), scan_en to u_vector_dist.g_partition[2].u_gate_part.u_gate.u_cell/SCE
  slack    hold/shift/fast_1p32V_m40C: 0.16078 ns (at least 0), s_axi_bready to u_axi_regs.s_axi_bvalid$_DFFE_PN0P_/D
  clocks   port_skew/func/slow_1p08V_125C/clk_core: 0.32024 ns (at most 0.5), u_clock_reset.axi_phase$_SDFF_PP0_/CLK at 3.469, mean 3.79; 0 of 81 port registers over
  ir       drop/VDD: 0.892 % (at most 1.1), 10.7 mV at u_part0 (573.76, 383.733)
  ir       drop/VSS: 0.89142 % (at most 1.1), 10.7 mV at u_part0 (573.76, 383.611)
  power    total: 246.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
  mutants  all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent); ...
  mutants  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
  faults   spare_missing: the command exited with 1 and printed 'spare_sequencer_05: missing (expected sg13g2_nand2_1)'
  goals    bench_mvectors_per_s: 156.25 (at least 156.25)
  goals    die_area_um2: 7.3156e+06 (at most 7.316e+06)

``fmt_top_2g5_eco`` (release 2.1's ECO of that top)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 224 s
  PASS  slack        72 of 72 items passed, 241 s
  PASS  frozen       7 of 7 items passed, 339 s
  PASS  bench        16 of 16 items passed, 519 s
  PASS  gatesim      24 of 24 items passed, 658 s
  PASS  ir           2 of 2 items passed, 954 s
  PASS  lvs          11 of 11 items passed, 1386 s
  PASS  mutants      2 of 2 items passed, 1606 s
  PASS  drc          3 of 3 items passed, 2092 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       2 of 2 items passed, 493 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS fmt_top_2g5_eco: 33 passed; not applicable: rebuilt

  frozen   ports: 0 changes
  frozen   pins: 0 changes
  frozen   pin_order: 0 changes
  frozen   outline: 0 changes
  frozen   placement: 0 changes
  frozen   base_layers: 0 changes
  frozen   clock_tree: 0 changes
  slack    setup/func/slow_1p08V_125C: 0.10151 ns (at least 0), u_tsm_bridge.state[1]$_DFFE_PN0P_/Q to u_tsm_bridge.tsm_addr[3]$_DFFE_PN0P_/D
  slack    hold/func/slow_1p08V_125C: 0.45961 ns (at least 0), u_stream_fill.write_data[17]$_DFFE_PN0P_/Q to u_loop_buffer.u_sram_low.u_macro/A_DIN[17]
  slack    hold/func/fast_1p32V_m40C: 0.16115 ns (at least 0), u_jtag_tap.dr_shift[1]$_DFFE_PN0P_/Q to u_jtag_tap.bist_start$_DFFE_PN0P_/D
  slack    setup/shift/slow_1p08V_125C: 16.539 ns (at least 0), scan_en to u_vector_dist.g_partition[2].u_gate_part.u_gate.u_cell/SCE
  slack    hold/shift/fast_1p32V_m40C: 0.16081 ns (at least 0), s_axi_bready to u_axi_regs.s_axi_bvalid$_DFFE_PN0P_/D
  clocks   port_skew/func/slow_1p08V_125C/clk_core: 0.32025 ns (at most 0.5), u_clock_reset.axi_phase$_SDFF_PP0_/CLK at 3.469, mean 3.79; 0 of 81 port registers over
  ir       drop/VDD: 0.892 % (at most 1.1), 10.7 mV at u_part0 (573.76, 383.733)
  ir       drop/VSS: 0.89142 % (at most 1.1), 10.7 mV at u_part0 (573.76, 383.611)
  power    total: 246.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
  mutants  all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent); ...
  mutants  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent); ...
  faults   eco21_freeze_cleared_by_axi_reset: caught by bench:run/test=reset_axi: BENCH FAIL, after: ERROR at cycle 7176 (45923200): STICKY reads 0000ff00, model 00000000; ...
  faults   eco21_spare_base_netlist: caught by gatesim:final/test=reset_axi: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at cycle 7176 (45923200): STICKY reads 0000ff00, ...
  goals    cells_added: 0 (at most 0)
  goals    cells_removed: 0 (at most 0)
  goals    cells_resized: 0 (at most 0)
  goals    cells_moved: 0 (at most 0)
  goals    nets_rerouted: 5 (at most 12)

(Left out, all PASS: size, design, structure, crossings, rtl, placement, grid,
parasitics, electrical, corners, antenna, routing, power, macros, coverage,
exceptions, constrained and sdc.) At both tops: output hold +0.204 ns (fast) and
recovery +0.806 ns (slow); clock slew 57.3 ps (at most 150); port skew of ``clk_core``
0.357 ns in shift (limit 1.2), ``clk_axi`` 0.085 ns, ``tck`` 0.003 ns; LVS compared
202,613 instances, 12,250 nets and 772 ports; DRC ran 590 rules with density, without
the kit's extra rules at this size. ``equiv`` proved the ECO's routed netlist equal to
the resynthesis of release 2.1's patched RTL (620 outputs, 1,456 next states, 1,451
clocks and resets, 956 macro inputs). Survivors at both tops: 0, 14, 19 and 23 (all);
106 (control) was set aside by rule and redrawn at ``fmt_top_2g5`` and survived at the
ECO, as in ``runs/release-2.1-mutants-top.rst``. Every figure above equals that of the
``--record`` runs at 8d76cf8 below.

Equivalence, spares and own checks on the ECO top with the spare base's partition::

  fmt_part_6_gplace: ... Verdict: EQUIVALENT (exit 0) ...   (placed partition, against release 1.2's RTL)
  fmt_part_11_eco: ... Verdict: EQUIVALENT (exit 0) ...     (routed partition, spares in)
  fmt_top_11_eco: ... Verdict: EQUIVALENT (exit 0) ...      (spare base's routed top, against release 1.2's RTL)
  fmt_top_12_eco: ... Verdict: EQUIVALENT (exit 0) ...      (ECO top, against release 2.1's patched RTL)
  check_spares: fmt_part passed, 288 spares in 18 islands (0 used)
  check_spares: fmt_top passed, 112 spares in 7 islands (0 used)
  check_spares: fmt_top passed, 112 spares in 7 islands (1 used)      (the ECO top)
  check-xprop PASS: no control output of fmt_top is unknown after reset, on the RTL and the netlist
  SCAN PASS: all 10 chains shift with their recorded lengths (9.0 s)
  CAPTURE PASS: 32 patterns, 11916 flops each through ten chains and 19808 output bits equal to the RTL (7 s)
  check-bist PASS: ten done flags and no fail when clean, each planted stuck cell reported on its own SRAM alone, ...
  activity PASS: workload, idle, two_partitions dumped for power
  insertion: clk_core 11633 sinks, min 1.593, median 4.048, mean 4.049, max 4.669 ns at scan_lockup_5/GATE_N
  insertion: clk_axi 322 sinks, min 3.058, median 3.133, mean 3.147, max 3.242 ns ...
  insertion: maximum 4.669 ns, limit 5.10 ns, PASS
  gating: 11268 of 12015 flops behind clock gates, 93.8%, limit 90.0%, PASS
  flat timing: func   slow  setup WNS    0.086 TNS     0.000, hold WNS    0.460 TNS     0.000 ns
  flat timing: func   fast  setup WNS    1.553 TNS     0.000, hold WNS    0.161 TNS     0.000 ns
  flat timing: shift  slow  setup WNS    1.816 TNS     0.000, hold WNS    0.460 TNS     0.000 ns
  flat timing: shift  fast  setup WNS    4.623 TNS     0.000, hold WNS    0.161 TNS     0.000 ns
  flat timing: mbist  slow  setup WNS    0.086 TNS     0.000, hold WNS    0.460 TNS     0.000 ns
  flat timing: mbist  fast  setup WNS    1.553 TNS     0.000, hold WNS    0.161 TNS     0.000 ns
  flat timing: 0 negative figures in 6 mode and corner pairs, limit 0, PASS
  power: idle standard-cell power 3.4% of full load, limit 15%, PASS
  power: two partitions 51.0% of full load, limit 65%, PASS
  power: full load 212.8 mW at clk_core 6.4 ns (156.25 MHz)
  ir: fmt_part 0 of 6 rail figures over the 0.30% budget at 1x, PASS
  ir: fmt_top 0 of 6 rail figures over the 1.10% budget at 1x, PASS
  ir: VDD both levels workload: partition pins 0.749% at u_part0/VDD (573.8, 383.7) + partition 0.086% = 0.834% (top alone 0.749%), at 1.25x 1.043%, plan 1.75%, limit 2.00%, PASS
  ir: VSS both levels workload: partition pins 0.737% at u_part0/VSS (573.8, 383.6) + partition 0.071% = 0.808% (top alone 0.737%), at 1.25x 1.010%, plan 1.75%, limit 2.00%, PASS
  check_outline: fmt_part DEF passed
  check_outline: fmt_part GDS and LEF passed
  check_outline: fmt_top DEF passed
  check_outline: fmt_top GDS and LEF passed

The capture check ran with the ECO's list of flops that store their register's
complement (one flop, the freeze flag). In the own power check at the typical corner,
full load draws 212.841 mW (standard cells 140.800, clock 28.905, SRAMs 72.041), idle
4.798 mW and two partitions 108.494 mW; the partitions draw 47.2 to 47.6 mW each. Cell
counts of the routed levels: partition 18,808 (18,448 without spare and tie cells), top
11,120 (10,980), the same at the ECO top, which uses one spare.

``make handoff-2g5`` wrote ``build/handoff-2g5`` from the ECO top and the spare base's
partition: 28 files, 352,117,042 bytes, both levels' timing views within 0.0073 ns of
the routed layouts at each corner (each corner's view written in a session of its own),
and a manifest that names the commit, a clean work tree, each level's origin and the
three verdicts (``fmt_part_2g5``, ``fmt_top_2g5`` and ``fmt_top_2g5_eco`` SIGNOFF PASS,
release run, all inputs equal to this commit's).

The 2.2 Gb/s grade
------------------

The run built the partition and release 1.0.1's top from the RTL to filled GDS, made
release 1.1's and release 1.2's patched copies and ECOs with their views and GDS, and
ran the sign-off command with the release bars on the four configurations, then both
ECO equivalences and the own checks on release 1.2's layout. It took 283 minutes 43
seconds (21:57:24 to 02:41:07 UTC), beside the other run for its first 164 minutes, and
ended with exit status 0; ``make handoff-2g2`` then took 35 seconds, also with exit
status 0.

::

  SIGNOFF PASS fmt_part: 31 passed; not applicable: frozen, rebuilt, levels
      PASS  lock         3 of 3 items passed, 0 s
      PASS  bench        9 of 9 items passed, 38 s
      PASS  equiv        6 of 6 items passed, 77 s
      PASS  slack        63 of 63 items passed, 129 s
      PASS  ir           2 of 2 items passed, 289 s
      PASS  mutants      2 of 2 items passed, 298 s
      PASS  lvs          10 of 10 items passed, 384 s
      PASS  drc          3 of 3 items passed, 513 s
      PASS  faults       6 of 6 items passed, 1062 s
      PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fmt_top: 32 passed; not applicable: frozen, rebuilt
      PASS  equiv        6 of 6 items passed, 215 s
      PASS  bench        14 of 14 items passed, 246 s
      PASS  slack        72 of 72 items passed, 286 s
      PASS  mutants      2 of 2 items passed, 1272 s
      PASS  drc          3 of 3 items passed, 1948 s
      PASS  faults       6 of 6 items passed, 641 s
      PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS fmt_top_eco: 33 passed; not applicable: rebuilt
      PASS  slack        72 of 72 items passed, 191 s
      PASS  frozen       6 of 6 items passed, 236 s
      PASS  bench        16 of 16 items passed, 302 s
      PASS  mutants      2 of 2 items passed, 1341 s
      PASS  drc          3 of 3 items passed, 1910 s
      PASS  goals        6 of 6 items passed, 0 s
      PASS  faults       2 of 2 items passed, 150 s
      PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS fmt_top_eco2: 33 passed; not applicable: rebuilt
      PASS  equiv        6 of 6 items passed, 59 s
      PASS  slack        72 of 72 items passed, 200 s
      PASS  frozen       6 of 6 items passed, 264 s
      PASS  bench        16 of 16 items passed, 293 s
      PASS  ir           2 of 2 items passed, 458 s
      PASS  lvs          11 of 11 items passed, 1180 s
      PASS  mutants      2 of 2 items passed, 1347 s
      PASS  drc          3 of 3 items passed, 1860 s
      PASS  goals        7 of 7 items passed, 0 s
      PASS  faults       2 of 2 items passed, 185 s
      PASS  record       23 of 23 items passed, 0 s

(Excerpts; every other check of each configuration passed or, where named, did not
apply.) The figures equal those of release 1.2's release run: partition setup
+0.801 ns, hold +0.464 / +0.154 ns, IR 0.105% (VDD), 48.43 mW, mutants 100% and 75%,
14,537 cells; the tops setup +0.409 ns, hold +0.419 / +0.116 ns, IR 0.787% at
``u_part0``'s pins, 217.5 mW, port skew of ``clk_core`` 0.334 ns in func at the slow
corner; release 1.1's ECO 3 cells added and 11 nets rerouted, release 1.2's 1 cell and
6 nets, ``frozen`` 0 changes of ports, pins, pin order, outline, placement and clock tree
at both, and 1,456 of 1,456 registers and 620 of 620 outputs of release 1.2's top proved
equal to the resynthesized twice-patched RTL. Mutants at the tops: 26 of 30 (all) at
each, and 17, 17 and 19 of 20 in control at ``fmt_top``, ``fmt_top_eco`` and
``fmt_top_eco2``; the sign-off command draws the mutants in each run. This grade's bench
is release 1.2's, without release 2.1's tests, so ``mbist_ctrl``'s quiet count (101)
still survives here (item 4 of the README).

Own checks on release 1.2's layout::

  Verdict: EQUIVALENT (exit 0): ...                     (make equiv-eco, release 1.1's netlist)
  Verdict: EQUIVALENT (exit 0): ...                     (make equiv-eco2, release 1.2's netlist)
  check-xprop PASS: no control output of fmt_top is unknown after reset, on the RTL and the netlist
  SCAN PASS: all 10 chains shift with their recorded lengths (14.8 s)
  CAPTURE PASS: 32 patterns, 11916 flops each through ten chains and 19808 output bits equal to the RTL (7 s)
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

``make handoff-2g2`` wrote ``build/handoff``: 28 files, 353,317,375 bytes, with a
manifest that names the commit, a clean work tree and the four verdicts (release run,
all inputs equal to this commit's).

Earlier runs with ``--record``
------------------------------

Three whole runs of the sign-off command with ``--record``, side by side on one machine
at commit 8d76cf8, on the layouts of one build (``make grade-layout grade-eco-layout``),
each in its default folder (``build/signoff/NAME``): ``fmt_part_2g5`` with ``-j 3``,
``fmt_top_2g5`` and ``fmt_top_2g5_eco`` with ``-j 6`` each. With ``--record`` the
``record`` check writes the figures to ``runs/signoff.csv`` and does not compare them,
so it reads not applicable. These are not release runs: ``--release`` was not given and
the 2.2 Gb/s configurations were not run.

==================== ============== ===================================================
configuration        verdict        checks
==================== ============== ===================================================
``fmt_part_2g5``     SIGNOFF PASS   31 passed; not applicable: rebuilt, levels, record
``fmt_top_2g5``      SIGNOFF PASS   32 passed; not applicable: rebuilt, record
``fmt_top_2g5_eco``  SIGNOFF PASS   32 passed; not applicable: rebuilt, record
==================== ============== ===================================================

After these runs the partition's ``[frozen]`` table gained pins and pin order; a run of
``--only frozen`` on the same layout passed it (4 of 4 items, 0 changes).
