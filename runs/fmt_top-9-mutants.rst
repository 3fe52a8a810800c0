Top: AXI accesses in test mode and the mutants after the reset bypass
======================================================================

Once the reset synchronizers' test bypass moved onto kit muxes (3c802fc), the top's
mutants check caught 25 of its 30 mutants over all modules, against a bar of 26. The
control draw stayed at 17 of 20. The run ``signoff run signoff/fmt_top.toml --only
mutants`` (output ``topbench-0``) at 0faae5b gave::

  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  note: survivor 20 (all): rtl/common/reset_mux.sv:9: u_clock_reset.u_axi_reset.u_quiesce_mux.rst_test_n stuck at 0 at pin A1 of u_clock_reset.u_axi_reset.u_reset_mux.u_cell

Cause
-----

Both muxes of a synchronizer take the reset pin on their test input, so the sign-off
names the net after the quiesce mux. In the mutated netlist the stuck branch feeds only
the A1 pin of ``u_axi_reset.u_reset_mux``, the mux that makes the AXI domain's reset.
With test mode set that reset is then held low, so the AXI slave stays in reset, the
divider stays clear and ``axi_phase`` is high in every cycle. Functional mode is not
affected, and the top bench did no AXI access in test mode.

The specification says that test mode puts the AXI domain on ``clk_core`` and lets the
reset pins act directly, but neither it nor the interface page said what an AXI access
does in test mode with ``scan_en`` low. The interface page now has a section on it, as
the RTL behaves. The slave answers every access at ``clk_core`` with the responses and
register contents of functional mode, and timing-set accesses work as usual. Because the
divider keeps running, ``axi_phase`` still marks every second core cycle, so a FILL_ADDR
write acts only when ``axi_phase`` is high in the first cycle of its BVALID. A CONTROL
write there is left unspecified, since no pattern runs in test mode. ``axi_rst_n``
clears the slave at once, without a clock edge.

Fix
---

The ``reset_tap`` run sets test mode through the TAP and switches ``clk_core`` to the
40 ns test clock. It then drives AXI on every clock edge, with a master of its own that
takes a handshake at each edge. It writes and reads registers with byte strobes, a PERIOD
below 16, an unmapped read and write and an ERROR clear. It also writes and reads a
timing set, has a write refused for its range, and writes FILL_ADDR four times,
expecting each write to act only with ``axi_phase`` high in its first BVALID cycle. It
drops ``axi_rst_n`` in the middle of a write and checks that every ready and valid
output is low 1 ns later, before any clock edge, and that the first access after the
release reads reset values. It then clears test mode, restores the functional clock and
checks the registers and the timing set. The run goes on with its existing TAP reset in
mid-pattern, which checks normal operation after that. Throughout test mode the monitor
requires ``axi_phase`` to alternate from the second edge after ``axi_rst_n`` rises, and
to be low before it.

Over 40 seeds of ``reset_tap`` with random start values, each FILL_ADDR outcome occurred.
The mutant now fails in ``reset_tap``::

  20,all,caught,test=reset_tap,rtl/common/reset_mux.sv:9: u_clock_reset.u_axi_reset.u_quiesce_mux.rst_test_n stuck at 0 ...
  ERROR at cycle 2935 (21356048): axi_phase stays 1 for two core cycles in test mode

The fault that the sign-off's name suggests, the quiesce mux's own test input held at 0,
leaves the slave working but holds ``axi_phase`` low in test mode. We built it once in a
copy of the RTL, not kept, and ``reset_tap`` failed on it at seeds 1 to 3 with
``axi_phase stays 0 for two core cycles in test mode``.

Results
-------

================================ ============================ ============================
figure                           0faae5b (``topbench-0``)     after (``topbench-final``)
================================ ============================ ============================
top mutants, all                 25 of 30 (83.3%)             26 of 30 (86.7%)
top control mutants              17 of 20 (85%)               17 of 20 (85%)
top coverage, lines              99.10%                       99.10%
top coverage, branches           98.71%                       98.92%
bench runs in the simulator      --                           2.09 s
================================ ============================ ============================

The last column is ``signoff run signoff/fmt_top.toml --only design,bench,coverage,mutants``
(output ``topbench-final``), and all four checks pass. The coverage figures before come
from ``bench2-3`` in the partition's control mutants record. Gatesim (``--only gatesim``,
output ``topbench-gatesim``) passed 20 of 20: every run on the synthesized and the routed
netlist, from three random starts and from all ones, with ``scan_en`` held low and the
chains stitched. The layout was not rebuilt for it, since ``make gds-part views-part
gds-top`` found the routed top up to date and only wrote the streams and views again.

Still open
----------

Four survivors of the all-modules draw stand: a channel's ``busy`` with ``read_start``
stuck at 1 (0), a BIST collar's fail flag stuck at 0 (14), which would need a faulty SRAM
cell, a loop-buffer root gate's enable register without reset (19), and a channel
gate's test enable stuck at 1 (23), which needs ``scan_en`` high. The control draw keeps
97, 101 and 111. None of them was worked on here. The rule for CONTROL writes in test
mode is left unspecified, and BIST and stream fills in test mode are not exercised.
