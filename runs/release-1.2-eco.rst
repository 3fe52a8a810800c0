Release 1.2: STICKY kept through a core reset and a refused START, as an ECO of release 1.1's routed top
========================================================================================================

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
