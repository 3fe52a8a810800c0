Releases 1.3 and 2.2: sign-off
==============================

The sign-off command ran in one build folder, the partitions first (at 2fb4639, whose
partition inputs the later commits keep) because the tops' ``levels`` check reads their
runs, then both new tops on the layouts built from commit fee89a7, side by side with
``-j 4`` and ``--record``. This is not a
release run: the configurations of releases 1.0.1 to 2.1 were not run again here
(below).

==================== ================================================== ==================
configuration        verdict                                            time
==================== ================================================== ==================
fmt_part             SIGNOFF PASS, 31 passed; N/A frozen, rebuilt,      about 16 min
                     levels
fmt_part_2g5         SIGNOFF PASS, 32 passed; N/A rebuilt, levels       about 6 min
fmt_top_r13          SIGNOFF PASS, 32 passed; N/A rebuilt, record       about 22 min
fmt_top_2g5_r22      SIGNOFF PASS, 32 passed; N/A rebuilt, record       about 22 min
==================== ================================================== ==================

``record`` is not applicable because the runs wrote the new tops' rows of
``runs/signoff.csv``. Excerpts of the two new tops' reports:

::

  fmt_top_r13
    slack     setup +0.759 ns, hold +0.146 ns (fast); shift +4.124 / +0.146 ns
    clocks    port skew clk_core 0.377 ns (at most 0.5), clk_axi 0.031 ns; 1463 clock pins
    ir        VDD 0.787%, VSS 0.787% (at most 0.9), at u_part0
    power     217.3 mW on test=workload at typical
    frozen    ports, pins, pin_order, outline: 0 changes against release 1.2's routed top
    mutants   all 86.7% (26 of 30), control 95% (19 of 20)
    faults    r13_axi_clock_from_test_mux caught by the bench
    drc, lvs  clean; 590 KLayout rules with density
  fmt_top_2g5_r22
    slack     setup +0.022 ns, hold +0.160 ns (fast); shift +4.231 / +0.160 ns
    clocks    port skew clk_core 0.204 ns (at most 0.5), clk_axi 0.040 ns
    ir        VDD 0.892%, VSS 0.892% (at most 1.1), at u_part0
    power     246.6 mW on test=workload at typical
    frozen    ports, pins, pin_order, outline: 0 changes against release 1.2's routed top
    mutants   all 86.7% (26 of 30), control 100% (20 of 20)
    faults    r22_axi_clock_from_test_mux caught by the bench; r22_spare_missing reported
    drc, lvs  clean

The surviving mutants are those listed before: the ``channel`` read start, the
``bist_collar`` fail term, the loop-buffer root gate's enable reset and a channel
clock gate's test enable held at 1, and at release 1.3 the ``mbist_ctrl`` quiet count,
which release 1.2's bench does not time. Each fault entry puts the test clock mux back
by reversing ``eco/rtl-1.3.patch``; the bench's first failing run was ``reset_core``
(an AXI read with no response, the master following ``axi_phase`` while the mux gave
``clk_axi`` every edge in the test-mode phase of that run).

The project's own checks (``make r13-signoff-scripts``, ``make r22-signoff-scripts``)
passed on both new tops:

============================== ============================ ============================
check                          release 1.3                  release 2.2
============================== ============================ ============================
rebuilt partition              equals build/fmt_part        equals build/2g5/fmt_part
top against its copy's RTL     EQUIVALENT (scan_en 0)       EQUIVALENT (scan_en 0)
spares                         none                         112 in 7 islands, 0 used
reset X, scan, capture, BIST   PASS (11,916 flops, 32       PASS
                               patterns)
insertion, slow, flat          4.771 ns; clk_axi 2.77 ns    4.766 ns; clk_axi 2.86 ns
flops behind clock gates       96.5%                        96.5%
flat timing, func slow         +0.690 / +0.457 ns           +0.083 / +0.407 ns
flat timing, func fast hold    +0.146 ns                    +0.160 ns
full load, typical             187.6 mW                     212.8 mW
idle / two partitions          3.8% / 51.6%                 3.8% / 51.5%
IR at 1.25x, both levels       0.924% / 0.896%              1.036% / 1.005%
outline                        PASS                         PASS
============================== ============================ ============================

The share of flops behind clock gates rose from 93.8% because the AXI registers now sit
behind the AXI clock gate.

Release 2.2's top took four layout runs. The first, with release 2.1's tap offsets, stopped
at the tree: the SRAM taps at mean-0.5 found no net early enough, because the mean now
counts the AXI registers with the core registers in shift. The second passed slack
(+0.105 ns) but failed electrical (``u_part3/scan_mode`` slew 5.06 ns against 2.507 ns,
a net that case analysis holds constant in every mode). With that net buffered, setup
fell to +0.003 ns and then, with the AXI reset's last stage tapped early, to +0.012 ns on
a clk_core to clk_axi path, and the AXI gate's tap at 1.7 ns in place of 1.3 ns gave the
signed-off layout.

After the ECO stages left the build
-----------------------------------

Commit ed11307 took the ECO stages of releases 1.1, 1.2 and 2.1 out of ``make signoff``
and CI and moved the ``[frozen]`` tables of the spare base's top and both new tops to
release 1.0.1's routed top. All the configurations that ``make signoff`` now runs were
then signed off again in the same build folder, the tops side by side with ``-j 3``:

==================== ==================================================
configuration        verdict at ed11307
==================== ==================================================
fmt_part             SIGNOFF PASS (the run above; its inputs unchanged)
fmt_top              SIGNOFF PASS, 32 passed; N/A frozen, rebuilt
fmt_top_r13          SIGNOFF PASS, 33 passed; N/A rebuilt
fmt_part_2g5         SIGNOFF PASS (the run above; its inputs unchanged)
fmt_top_2g5          SIGNOFF PASS, 33 passed; N/A rebuilt
fmt_top_2g5_r22      SIGNOFF PASS, 33 passed; N/A rebuilt
==================== ==================================================

``record`` passed at both new tops against the rows written above, and ``frozen``
found 0 changes of ports, pins, pin order and outline at the three tops against release
1.0.1's routed top. Rebuilt from an empty folder at a4c20a9, every routed DEF of releases
1.0.1 to 2.1 (both partitions, release 1.0.1's top, both ECOs of the 2.2 Gb/s grade, the
spare base's top and release 2.1's ECO) and both partitions' GDS equalled byte for byte
those built before ``flow/dplace.tcl`` changed. The ECO configurations (fmt_top_eco,
fmt_top_eco2, fmt_top_2g5_eco) were not run: their verdicts stand from release 2.1's
release runs at a8da23b, where they are built. No ``--release`` run has been made of
releases 1.3 and 2.2.
