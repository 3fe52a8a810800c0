Release 1.1: no pattern in test mode, as an ECO of the routed top
==================================================================

Cause
-----

Release 1.0.1 left a CONTROL write in test mode unspecified, and its sequencer took a
START there like any other: a pattern could run with ``clk_axi`` on ``clk_core`` and the
reset synchronizers bypassed. The bench of release 1.1 shows it on the released RTL. A
START in test mode while stopped sets no ERROR bit, STATUS reads RUNNING and STICKY is
cleared; test mode entered in RUN lets the run go on; and a START written during a core
reset in test mode starts a run in the first cycle after it, because the core's copy of
test mode was cleared by that reset for two cycles.

The patch
---------

The tree keeps release 1.0.1's sources. ``eco/rtl.patch``, ``eco/model.patch`` and
``eco/bench.patch`` are applied by ``make eco-src`` to a copy under ``build/eco/src``,
exactly and without fuzz, and a hunk that does not apply stops the build.

* ``sequencer``: one accept term, START while stopped with no AXI reset, no BIST and no
  test mode, drives the state change, the load of the run settings and the clear of
  STICKY, and the refusal is its complement while stopped. Test mode joins the stop
  request. The core's copy of test mode (``test_mode_core``) comes in as a new input,
  wired in ``fmt_top``.
* ``clock_reset``: the test-mode synchronizer is cleared by the TAP's reset in place of
  the core's.
* The model takes the same run control, and the bench gains the runs ``test_mode`` and
  ``test_mode_reset``.

The mutation check ran on the patched copy with the released bench before the ECO script
was written (run ``eco_first_mutants``, 403 s): 26 of 30 (all) and 18 of 20 (control), no
survivor in ``sequencer`` or ``clock_reset``. With the bench patch it stands at the same
figures, and the new runs catch the mutants on the accept term, the settings load, the
synchronizer and the AXI clock mux.

The gate-level patch
--------------------

Synthesis keeps register names, so STOP, BIST and test mode are the output nets of
``u_axi_regs.stop_pulse``, ``u_mbist_ctrl.active`` and
``u_clock_reset.u_test_mode_sync.data_out`` in the 1.0.1 netlist. We derived the patch
from the RTL difference by following those nets through buffers and inverters to the
first logic pins, and taking for each pin the registers its logic reaches:

* STOP has one logic pin, ``_05010_/A`` (``sg13g2_nor2b_1``, STOP against the AXI reset),
  whose logic reaches only the sequencer's state, count and ``channel_active``. It is the
  stop request, so it gets ``stop_pulse | test_mode_core``.
* BIST reaches the sequencer through one pin, ``_05358_/B`` (``sg13g2_nand2_1`` of the
  start term and the inverted BIST signal), whose logic reaches only the state, the run
  settings and the STICKY counters. It is the accept term, so it gets
  ``~(active | test_mode_core)``.
* BIST reaches the refusal through ``_08186_/A2`` (``sg13g2_a21o_1`` into
  ``u_axi_regs.events_held[0]`` and ``view_start_refused``), which gets
  ``active | test_mode_core``.
* Both flops of ``u_clock_reset.u_test_mode_sync`` take ``RESET_B`` from
  ``u_clock_reset.u_tap_reset.rst_n``.

Every other logic pin of those nets reaches registers outside the sequencer and the
refusal, and none reaches both kinds, so the three gates change nothing else.
``flow/func_eco.tcl`` does this by query on the routed database of release 1.0.1
(``build/fmt_top/11_eco.odb``): it locks all 13,255 start cells, finds the pins as above
and stops if a pin's logic is shared, clears the fill cells under each new gate in the
nearest run of fill within 40 um, adds ``sg13g2_or2_1``, ``sg13g2_nor2_1`` and
``sg13g2_or2_1`` there (locked), moves the clears, takes the wires off the ten touched
nets, and routes them again incrementally. It then refills, checks antennas and wiring,
writes the netlist and extracts. The stage takes about 8 seconds::

  func_eco: 13255 start cells locked
  func_eco: eco_stop_request sg13g2_or2_1 at (856.80, 994.14) drives _05010_/A, was u_axi_regs.stop_pulse
  func_eco: eco_start_hold sg13g2_nor2_1 at (925.44, 960.12) drives _05358_/B, was _01367_
  func_eco: eco_start_refused sg13g2_or2_1 at (813.60, 963.90) drives _08186_/A2, was net115
  func_eco: u_clock_reset.u_test_mode_sync.first_stage$_DFF_PN0_/RESET_B now on u_clock_reset.u_tap_reset.rst_n
  func_eco: u_clock_reset.u_test_mode_sync.data_out$_DFF_PN0_/RESET_B now on u_clock_reset.u_tap_reset.rst_n
  func_eco: 4 fillers removed for the new gates
  func_eco: 0 antenna violations
  func_eco: 0 wiring faults

The router closed the ten nets in three passes (4, 2, 0 violations). The sign-off
command's ``frozen`` check reads the change as 3 cells added, none removed, resized or
moved, and 11 nets rerouted: the ten touched ones and ``net4958``, a neighbour that the
router moved to make way. The goals set from the plan before the ECO was committed were
16, 8, 0 and 20, and ``[frozen]`` kept ports, pins, pin order, outline, placement and the
clock tree with no change and no exception. The first trial of the stage ran before the
goals were committed; the goals are those of the plan and were not changed after it.

Equivalence: ``make equiv-eco`` proves the ECO's netlist equal to the patched RTL as
resynthesized (``Verdict: EQUIVALENT (exit 0)``, scan held off), and the same job on
1.0.1's netlist ends ``NOT-EQUIVALENT (exit 1)``. The sign-off command's ``equiv`` with
``files.synth`` at the resynthesized netlist passes 6 of 6, and ``rtl`` against the
patched RTL 6 of 6.

The testbench
-------------

All twelve runs pass on the patched copy, in 51 s of build and run. On the released RTL
(a scratch copy, not committed) the new cases fail where the hole was.

.. list-table::
   :header-rows: 1

   * - case (run)
     - patched copy
     - released RTL
   * - START in test mode while stopped, on both ``axi_phase`` alignments, STICKY read
       after a run with sticky bits and a rewrite of CHANNEL_EN (test_mode)
     - pass
     - fails: no ERROR bit, RUNNING, STICKY cleared
   * - test mode entered in RUN, START in the drain (test_mode)
     - pass
     - fails: the run goes on
   * - test mode set 0 to 11 cycles after a START that meets a fill: WAIT_ACCESS, WAKE,
       PREP, RUN (test_mode)
     - pass
     - fails at the first offset
   * - test mode entered in DRAIN (test_mode)
     - pass
     - passes (nothing to change there)
   * - core reset in test mode, START in the first cycle after its release
       (test_mode_reset)
     - pass
     - fails: the START starts a run
   * - end-of-scan reset, test mode cleared, START first (test_mode_reset)
     - pass
     - passes (the released RTL accepts it too)

Coverage of the patched RTL is 99.55% of lines and 99.35% of branches.

Before and after
----------------

Sign-off figures of the top, release 1.0.1 (release run at a714742) against the ECO
(``fmt_top_eco``), worst slack in ns:

===================== ================= =================
mode, corner, check   1.0.1             1.1 ECO
===================== ================= =================
func slow setup       +0.409            +0.409
func slow hold        +0.419            +0.419
func fast setup       +2.472            +2.471
func fast hold        +0.143            +0.143
shift slow setup      +16.573           +16.574
shift fast hold       +0.116            +0.116
mbist slow setup      +0.409            +0.409
mbist fast hold       +0.143            +0.143
===================== ================= =================

============================================= ======================= =======================
figure                                        1.0.1                   1.1 ECO
============================================= ======================= =======================
flat timing, setup / hold (own check)         +0.407 / +0.107 ns      +0.407 / +0.107 ns
clock insertion, flat, slow                   4.452 ns                4.452 ns
static IR, top, sign-off (worst node)         0.787% / 0.787%         0.787% / 0.787%
static IR at 1.25x, both levels (own check)   0.934% / 0.903%         0.934% / 0.903%
power, full / idle / two (own check)          188.1 / 4.2 / 96.0 mW   188.1 / 4.2 / 96.0 mW
power, sign-off                               217.54 mW               217.54 mW
flops behind clock gates                      93.8%                   93.8%
mutants, all / control                        86.7% / 85%             86.7% / 90%
die area                                      7,315,551 um2           7,315,551 um2
top cells (routed, without fill)              13,255                  13,258
============================================= ======================= =======================

Open
----

* A refused START after a core reset clears STICKY. ``axi_regs`` freezes STICKY at a core
  reset and releases it on any START pulse, accepted or refused, so after a core reset in
  test mode (or during BIST, in release 1.0.1 too) a refused START makes STICKY read 0
  instead of the last run's bits. The bench does not read STICKY after that START. The
  change of release 1.1 does not touch ``axi_regs``, and this stays open.
* Closed gates after a drain in test mode are seen only through STATUS and a timing-set
  read that is accepted; the bench cannot look inside the design.
* The bench reaches WAIT_ACCESS, WAKE and PREP by holding ``clk_core`` while the TAP sets
  test mode; other overlaps of a START and test mode are not exercised. The end-of-scan
  START is the first AXI access after test mode is cleared, not aligned to the exact
  core cycle in which the core's copy falls.
