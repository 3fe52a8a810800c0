Release 2.1: an AXI reset clears STICKY, as a metal-only ECO of the spare base's routed top
==========================================================================================

The change
----------

In release 1.2's RTL, which the spare base keeps, the AXI reset clears the STICKY freeze
flag ``sticky_frozen`` and the view register ``view_sticky``. The view then loads the
channels' bits again, so STICKY shows the last run's bits once an AXI reset alone ends.
``grade/rtl-2.1.patch`` makes the AXI reset set the flag instead. The view is still
cleared by the reset, so STICKY reads 0 until the next accepted START clears the flag.
Nothing else in the RTL changes.

In the spare base the flag is ``u_axi_regs.sticky_frozen$_DFFE_PN0P_``, a
``sg13g2_sdfrbpq_1`` whose asynchronous clear is the AXI reset. A flop's reset value
belongs to its cell, so metal alone cannot make this one set on the reset. Synthesis of
the patched RTL (``make grade-eco-synth``) solves the same problem the same way: it maps
the flag to a ``sg13g2_dfrbpq_1`` (``$_DFFE_PN1P_``) that stores the complement, with an
inverter before D and the logic reading Q in the other polarity. The ECO does the same in
metal.

The gate-level patch
--------------------

Derived from the RTL difference before the stage was written, and found by query in the
spare base's routed top (``flow/spare_eco.tcl``, settings ``flow/2g5/fmt_top_eco.tcl``).
The stage's log (``build/2g5eco/fmt_top/logs/12_eco.log``)::

  spare_eco: flag u_axi_regs.sticky_frozen$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) stores u_axi_regs.sticky_frozen, next state _04420_
  spare_eco: scan path u_axi_regs.code_held\[1\]$_DFFE_PN0P_/SCD keeps the stored value
  spare_eco: _08422_/A1 moves from _03200_ to u_axi_regs.sticky_frozen
  spare_eco: _07204_/C moves from _03200_ to u_axi_regs.sticky_frozen
  spare_eco: _07203_/Y drives nothing now, and its net _03200_ goes
  spare_eco: spare spare_axi_regs_01, 101.2 um from the flag, leaves tie net spare_axi_regs_low0
  spare_eco: 4 nets to route: u_axi_regs.sticky_frozen, _04420_, spare_axi_regs_low0, eco_sticky_frozen_next
  spare_eco: 1 nets removed: _03200_

============================ ================================== ==================================
pin                          before                             after
============================ ================================== ==================================
flop ``D``                   ``_04420_`` (next state)           ``eco_sticky_frozen_next``
``spare_axi_regs_01/A``      ``spare_axi_regs_low0`` (tie)      ``_04420_``
``spare_axi_regs_01/Y``      open                               ``eco_sticky_frozen_next``
``_08422_/A1`` (OAI21)       ``_03200_`` (flag inverted)        ``u_axi_regs.sticky_frozen`` (Q)
``_07204_/C`` (AND3)         ``_03200_`` (flag inverted)        ``u_axi_regs.sticky_frozen`` (Q)
``_07203_/Y`` (inverter)     ``_03200_``                        open
============================ ================================== ==================================

The flop's Q now carries the complement of the flag, which is what the two gates read
through ``_07203_`` before, so they take Q itself. Q keeps its other load, the hold
buffers to ``u_axi_regs.code_held[1]``'s scan input, so the chain shifts the stored
value as before. ``_07203_`` keeps its input on Q and drives nothing. The spare used is
one ``sg13g2_inv_1`` of the island beside ``axi_regs`` (``spares_used.txt`` beside the
netlist), and its tie cell keeps seven of its eight loads. No cell is added, removed,
resized or moved, and no new clock sink is needed, so the change is metal-only on this
base.

The flop keeps its synthesis name, whose suffix ``PN0`` reads as a reset to 0, because
the placement and base-layer keeps forbid a rename. The stage writes
``inverted_registers.txt`` beside its netlist with that one name, and the scan capture
check takes the flop's polarity from it (``CAPTURE_INVERTED``).

The goals (0 cells added, removed, resized and moved, at most 12 nets rerouted for the
five the patch changes) were committed in 8352554. The stage had run once before that
commit, as a trial in the working tree on the spare base with its tie nets still named
``spare_*_tieK``. That run gave the same queries, the same spare and the same four nets,
and no sign-off figure of the ECO was read before the goals were committed. The mutant
check on the patched copy (run ``mut_top_eco_a``, ``--only bench,mutants``) ran while
the stage was being written and ended before the stage first ran. It left the six
survivors of the spare base's draw (``runs/release-2.1-mutants-top.rst``).

Timing after the stage, at its own extraction (``report_placed_timing 12_eco``)::

  timing: 12_eco WNS 0.174 ns, TNS 0.000 ns, hold 0.161 ns

which equals the spare base's ``11_eco``. The inverter adds a gate and about 100 um of
wire to the flag's next state, which has several nanoseconds to spare.

Checks on the ECO top
---------------------

Equivalence with the patched RTL (``make grade-equiv-eco``, the top with the partition as
a black box and ``scan_en`` held at 0)::

  fmt_top_12_eco: Verdict: EQUIVALENT (exit 0)

The spare base's routed netlist in its place
(``GRADE_ECO_EQ_NETLIST=build/2g5/equivalence/fmt_top_11_eco.v``) comes out unequal, at
``s_axi_rdata[10]``, with the flag named as the suspect::

  fmt_top_12_eco: Verdict: NOT-EQUIVALENT (exit 1)
  diagnosis: suspect: u_axi_regs.sticky_frozen$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) net u_axi_regs.sticky_frozen

The scan capture check on the ECO top with the spare base's partition, 32 patterns:

=================================== =================================================================
list of inverted flops              result
=================================== =================================================================
none (``CAPTURE_INVERTED=``)        ``CAPTURE FAIL: 165 of 381312 unloaded bits and 0 outputs differ``
``inverted_registers.txt``          ``CAPTURE PASS: 32 patterns, 11916 flops each through ten chains``
=================================== =================================================================

Without the list the check loads the flag uninverted, and in the patterns that load it
the view's bits then differ. The reset and four-state check, the scan shift check and the
BIST check through the TAP pass on the ECO top's netlist too (``check-xprop``,
``check-scan``, ``check-bist``).

The close view ``runs/fmt_top_2g5_eco-change.png`` shows the four rerouted nets in red,
with the spare inverter (south-west), the flag's flop and the two gates framed.
