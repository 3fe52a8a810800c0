Release 1.2: STICKY kept through a core reset and a refused START, as an ECO of release 1.1's routed top
========================================================================================================

Cause
-----

Release 1.1's bench found the second fault and reading the RTL found the first. Both are
in the freeze of the STICKY view in ``axi_regs``, which keeps the last run's bits after a
core reset has cleared the channels and the sequencer's sticky mask.

* The freeze flag sets at the first clk_core edge at which the core reset is low, one
  edge after the mask has cleared. The reset synchronizer's output falls just after an
  edge E0, so the view sees the cleared bus in the cycle from E0 to E1, and if that cycle
  has ``axi_phase`` low the view loads 0 at E1, the same edge at which the flag sets. On
  one of the two alignments a plain core reset therefore loses the bits. Release 1.1's
  bench asserts the core reset at one alignment only, and passes.
* The freeze ends on any START pulse. A START refused after a core reset, during BIST (as
  in release 1.0.1) or in test mode (release 1.1), lets the view load the cleared
  channels, and STICKY reads 0.

With the bench of release 1.2 on release 1.1's RTL (a scratch copy with 1.1's patches
and 1.2's model and bench patches, not 1.2's RTL patch; sign-off command ``--only bench``,
run ``r11_bench``), these reads fail, each with STICKY at 0 against the model's bits:

=============== ======================================================================== ==========
run             read                                                                     cycle
=============== ======================================================================== ==========
reset_core      after a functional core reset asserted with ``axi_phase`` 1              7218
reset_core      the same at the next offset with ``axi_phase`` 1                         7600
reset_core      after a core reset in test mode asserted with ``axi_phase`` 0            8020
reset_core      after a START refused in test mode, and after leaving test mode          8360, 8408
reset_core      after a START refused during BIST, and after the BIST abort              8788, 9018
reset_axi       after a functional core reset with ``axi_phase`` 1, before the AXI reset 6600
test_mode_reset after the START refused in test mode after a core reset                  977
=============== ======================================================================== ==========

The reads after resets asserted with ``axi_phase`` 0 in functional mode and 1 in test
mode, around the accepted START, and after the AXI reset pass on release 1.1 too. The
runs are ordered so that each refused-START read follows a read that still held the
bits, so each failure has one cause.

The patch
---------

``eco/rtl-1.2.patch``, ``eco/model-1.2.patch`` and ``eco/bench-1.2.patch`` go onto a copy
of their own (``make eco2-src``, ``build/eco2/src``) after release 1.1's three patches.
Release 1.1's copy, design file, reference netlist, build root and configuration are
untouched, and the tree's ``rtl/``, ``model/`` and ``tb/`` stay as released.

* ``sequencer`` exports its accept term as ``start_accepted`` (START while stopped, no
  AXI reset, no BIST, no test mode), wired in ``fmt_top``.
* ``axi_regs`` clears the freeze only on ``start_accepted``, and does not load the view
  while the core reset is low. We chose to hold the load by the reset rather than move
  the flag into the core reset's domain, since that keeps every register and scan chain
  as it is and the hold is one gate.
* The model keeps STICKY from a core reset until an accepted START or an AXI reset. The
  bench adds the cases of the next sections to the runs ``reset_core``, ``reset_axi``
  and ``test_mode_reset``. The sign-off command allows twelve runs, and release 1.1
  has twelve, so the cases join those runs rather than runs of their own.

Why the load and the clear cannot race in functional mode: the synchronizer has no
asynchronous clear, so the mask's registers and the load's hold both change after E0,
from one net, on paths that timing covers. At E1 and later the reset holds the load, and
after it the flag. At E0 itself the view must still take the pre-reset bus, so every
path from the synchronizer's last stage to the view's D pins must arrive after the hold
window. ``make eco2-reset-paths`` (``sta/sticky_reset_paths.tcl``) times those paths on
the ECO's extraction with the clear arcs enabled, which timing otherwise stops at. The
shortest, both at the fast corner::

  through eco_sticky_load (the load's hold)               slack 0.982 ns (MET)
  through u_sequencer.channel_en[7] RESET_B (the clear)   slack 0.864 ns (MET)

In test mode the reset comes from its pin, and both follow the pin without a clock. The
bench changes the pin away from the clock's rising edge, as a tester does, and checks
both alignments.

The gate-level patch
--------------------

Stated before the ECO script ran, from the RTL difference of ``eco/rtl-1.2.patch`` and
queries on release 1.1's routed netlist (``build/eco/fmt_top/12_eco.odb``). Register
names survive synthesis, so the freeze is the flop ``u_axi_regs.sticky_frozen``, START
is ``u_axi_regs.start_pulse`` and the view is ``u_axi_regs.view_sticky[31:0]``.

* The freeze's next state is one ``sg13g2_o21ai_1`` (``_08391_``) with START on ``A1``,
  the inverted freeze on ``A2`` and a buffered copy of the core reset (``net3328``) on
  ``B1``, so its output is ``~core_rst_n | (sticky_frozen & ~start_pulse)``. The
  sequencer's accept term already exists as a net in the plain polarity: release 1.1's
  ``eco_start_hold`` (BIST and test mode) feeds the NAND ``_05358_``, whose output
  ``_01368_`` is the inverted term, and the inverter ``_05362_`` gives ``_01372_``. Moving
  ``_08391_/A1`` from ``u_axi_regs.start_pulse`` to ``_01372_`` makes the release the
  accept term. This half is a reconnection.
* The view's load enable is ``_07147_`` (``sg13g2_and2_1``) of the inverted AXI phase and
  the inverted freeze (``_03156_``, from the inverter ``_07146_``), which selects the 32
  view bits. No net carries ``~sticky_frozen & core_rst_n``, and no existing cell can
  take the core reset as a third input without a new master, so one new
  ``sg13g2_and2_1`` (``eco_sticky_load``) of ``_03156_`` and the core reset copy
  ``net3328`` drives ``_07147_/B``. This half needs a gate, so the change is not
  metal-only.

Figures of the patch: one cell added, none removed, resized or moved; five nets change
their pins (``u_axi_regs.start_pulse`` loses one, ``_01372_`` and ``net3328`` gain one,
``_03156_`` swaps ``_07147_/B`` for the new gate's input, and the new gate's output). The
goals of ``signoff/fmt_top_eco2.toml`` were committed from these figures before the ECO
ran: cells added at most 6 (the gate and up to five antenna diodes or hold buffers),
cells removed, resized and moved 0, nets rerouted at most 12.

The script (``flow/func_eco2.tcl``, settings ``flow/fmt_top_eco2.tcl``) finds each pin by
query rather than by these names: the accept term as the inverter's output behind the
one load of ``eco_start_hold``, START's one logic pin whose cone holds only the freeze,
the freeze's one inverted pin whose cone holds only the view, and the core reset as the
freeze cell's input whose source is the core reset synchronizer. It stops if any pin's
logic also reaches other registers, or if a polarity differs from the plan.

The ECO
-------

``make eco2-route`` ran the stage on release 1.1's routed top in about 9 seconds::

  func_eco2: 13258 start cells locked
  func_eco2: accept term _01372_ (inverse _01368_ from _05358_)
  func_eco2: core reset copy net3328 from u_clock_reset.u_core_reset.u_reset_mux.u_cell
  func_eco2: _08391_/A1 now on _01372_, was u_axi_regs.start_pulse
  func_eco2: eco_sticky_load sg13g2_and2_1 at (803.04, 945.00) drives _07147_/B, was _03156_
  func_eco2: 2 fillers removed for the new gate
  func_eco2: 5 nets to route: _01372_, _03156_, u_axi_regs.start_pulse, net3328, eco_sticky_load_out
  func_eco2: 0 antenna violations
  func_eco2: 0 wiring faults
  timing: 13_eco WNS 0.865 ns, TNS 0.000 ns, hold 0.156 ns

The queries found exactly the pins of the stated patch. The router closed the five nets
in three passes (1, 0, 0 violations). The sign-off command's ``frozen`` check reads the
change as 1 cell added, none removed, resized or moved, and 6 nets rerouted: the five
touched ones and ``net3148``, a copy of the scan enable beside them that the router
moved. Goals 6, 0, 0, 0 and 12 (committed before the stage ran) are met. ``[frozen]``
kept ports, pins, pin order, outline, placement and the clock tree with 0 changes each and
no exception::

  PASS  frozen       6 of 6 items passed
        pass ports: 0 changes
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
        pass placement: 0 changes
        pass clock_tree: 0 changes
  figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

The change is not metal-only. The release half is a reconnection, but no net carries the
freeze and the core reset together, so the hold of the view's load needs the AND gate.

Equivalence: ``make equiv-eco2`` proves the ECO's netlist equal to the twice-patched RTL
as resynthesized (``Verdict: EQUIVALENT (exit 0)``, scan held off). The same job on
release 1.1's netlist (``make equiv-eco2 EQ_NETLIST=build/eco/fmt_top/equivalence_netlist.v``)
ends ``Verdict: NOT-EQUIVALENT (exit 1)``. The sign-off command's ``equiv`` with
``files.synth`` at the resynthesized netlist passes 6 of 6, and ``rtl`` 6 of 6.

.. image:: fmt_top_eco2-change.png
   :width: 600
   :alt: The new AND gate beside the view's load logic, with the five touched nets in red

The testbench
-------------

All twelve runs pass on the twice-patched copy (sign-off ``bench`` 16 of 16), and the
STICKY cases pass with seeds 2 to 7 as well. Coverage of the twice-patched RTL is 99.55%
of lines and 99.35% of branches. The new cases, and how release 1.1's RTL does on them
(the table under "Cause" gives the failing cycles):

.. list-table::
   :header-rows: 1

   * - case (run)
     - release 1.2
     - release 1.1's RTL
   * - a run with sticky bits before each core reset, the reset asserted at four
       consecutive cycle offsets in functional mode, STICKY read after each (reset_core)
     - pass
     - fails at the two offsets with ``axi_phase`` 1 at assertion
   * - the same on both ``axi_phase`` alignments in test mode (reset_core)
     - pass
     - fails on the alignment with ``axi_phase`` 0
   * - after a core reset, a START refused in test mode, STICKY read after it and after
       leaving test mode (reset_core)
     - pass
     - fails: STICKY 0
   * - after a new run and core reset, a START refused during BIST, STICKY read after it
       and after the BIST abort (reset_core)
     - pass
     - fails: STICKY 0
   * - an accepted START: STICKY 0 before the new run sets bits, the new bits after it
       (reset_core)
     - pass
     - passes
   * - a timing-set write whose handshake is the first clk_axi edge after the core
       reset pin rises, carried out (reset_core)
     - pass
     - passes (added for a mutant)
   * - core reset, then an AXI reset during the freeze: STICKY 0, then the next run's
       bits (reset_axi)
     - pass
     - fails at the core reset's read (offset 0), passes after the AXI reset
   * - STICKY after the START refused in test mode after a core reset (test_mode_reset)
     - pass
     - fails: STICKY 0

The sign-off command allows twelve runs and release 1.1 has twelve, so the cases go on
in ``reset_core``, ``reset_axi`` and ``test_mode_reset``. Both faults of the configuration
are caught (release run)::

  eco2_freeze_released_by_any_start | caught by bench:run/test=reset_core: ... ERROR at cycle 8360 (68530456): STICKY reads 00000000, model 0000f000
  eco2_view_load_not_held_in_core_reset | caught by bench:run/test=reset_core: ... ERROR at cycle 7218 (52485660): STICKY reads 00000000, model 0000ff00

The mutation check ran on the twice-patched copy with the first bench patch: 26 of 30
(all) and 18 of 20 (control). It ran after the ECO stage had been scripted and run, not
before as planned, because the stage was written from the RTL patch while the bench patch
was in work; its result changed neither the RTL patch nor the stage. Its one new
survivor was in
``axi_regs``: the test of the timing-set bridge's reset wait inverted, so that a command
which meets the tail of a core reset is aborted at once. The ``reset_core`` case above
catches it. The release run reads 26 of 30 (86.7%, bar 85%) and 19 of 20 (95%, bar 70%).
The survivors date from release 1.0.1 and none is in ``axi_regs``: ``channel``'s read
start stuck at 1, ``bist_collar``'s fail term stuck at 0, ``root_gate``'s local enable
never reset and a clock gate's test enable stuck at 1 (all), and ``mbist_ctrl``'s quiet
count (control).

Before and after
----------------

Sign-off figures of release 1.1's top (``fmt_top_eco``) and release 1.2's
(``fmt_top_eco2``), both from the release run at 770d6ef, worst slack in ns:

===================== ================= =================
mode, corner, check   1.1               1.2
===================== ================= =================
func slow setup       +0.409            +0.409
func slow hold        +0.419            +0.419
func typ setup        +1.930            +1.930
func typ hold         +0.260            +0.260
func fast setup       +2.471            +2.471
func fast hold        +0.143            +0.143
shift slow setup      +3.289            +3.289
shift slow hold       +0.419            +0.419
shift fast setup      +4.574            +4.574
shift fast hold       +0.116            +0.116
mbist slow setup      +0.409            +0.409
mbist fast hold       +0.143            +0.143
===================== ================= =================

============================================= ======================= =======================
figure                                        1.1                     1.2
============================================= ======================= =======================
flat timing, setup / hold (own check)         +0.407 / +0.107 ns      +0.407 / +0.107 ns
clock insertion, flat, slow (own check)       4.452 ns                4.452 ns (clk_axi 3.006)
port skew, clk_core, slow                     0.334 ns                0.334 ns
static IR, top, sign-off (worst node)         0.787% (9.448 mV)       0.787% (9.448 mV)
static IR at 1.25x, both levels (own check)   0.934% / 0.903%         0.934% / 0.903%
power, full / idle / two (own check)          188.1 / 4.2 / 96.0 mW   188.1 / 4.2 / 96.0 mW
power, sign-off                               217.541 mW              217.541 mW
flops behind clock gates                      93.8%                   93.8%
mutants, all / control                        86.7% / 90%             86.7% / 95%
top cell area                                 193,814 um2             193,823 um2
die area                                      7,315,551 um2           7,315,551 um2
cells added / removed / resized / moved       3 / 0 / 0 / 0           1 / 0 / 0 / 0
nets rerouted                                 11                      6
============================================= ======================= =======================

1.1's own-check figures are those of its release run at 0c838df; 1.2's come from this
release run. The new gate adds 9.07 um2 of cell area and 118 um of wire, and moves no
timing, IR or power figure at the precision shown (the sign-off power moves by
0.0001 mW and the worst hold by 0.00001 ns).

Open
----

* An AXI reset without a core reset clears STICKY only while it lasts: the channels and
  the mask keep their bits, and STICKY shows them again once it ends. The specification
  said before that the AXI reset clears STICKY. No release's RTL does; this was found by
  reading, and no bench run reads STICKY after an AXI reset alone.
* The interface gives SLVERR for a timing-set access that meets a core reset but not how
  long after ``rst_core_n`` rises a command is still aborted (the RTL waits four clk_axi
  cycles).
* After a core reset in the middle of a run, the bench's model keeps the STICKY bits of
  its first timing guess, which can lag the design's. No run reads STICKY there before
  the next accepted START.
* In test mode the bench changes ``rst_core_n`` away from the clock edge. A pin that
  changes inside the setup window of a ``clk_core`` edge is not covered, as for any
  reset that acts from its pin.
* The reset-path report is a figure for this record, not a check; sign-off and the own
  checks do not time the clear arcs.
* The mutation check ran after the ECO stage was first scripted and run, not before it.
