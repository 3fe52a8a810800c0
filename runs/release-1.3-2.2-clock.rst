Releases 1.3 and 2.2: clk_axi across a change of test mode
==========================================================

Cause
-----

``clock_reset`` made ``clk_axi`` with a kit mux that chose between the divider and
``clk_core`` on the TAP's own test mode flop. That flop changes at a rising tck edge
(Update-DR of TEST_CTRL) or at once when ``trst_n`` falls, asynchronously to
``clk_core``. An update in a core cycle with the divider low and ``clk_core`` high gave
``clk_axi`` a rising edge in mid-cycle, and leaving test mode gave the mirror case, so
the AXI slave took handshakes at edges that a master following the interface never saw.
Every mode's case analysis held the select constant, so neither static timing nor the
crossing check saw the switch. The mux was the only clock that test mode switched: the
other clock gates see test mode only through the shift enable, with ``scan_en``.

Fix
---

``clk_axi`` is ``clk_core`` behind a kit clock gate (``u_clock_reset.u_axi_clock_gate``)
whose enable is the AXI phase register and whose test enable is the shift enable
(``eco/rtl-1.3.patch``, applied after release 1.2's patches and after release 2.1's). It
rises at exactly the core edges that end a cycle with ``axi_phase`` high, in functional
and test mode alike, and on every edge in shift; in functional mode its rising edges are
the divider's, cycle for cycle. A change of test mode with ``scan_en`` low no longer
reaches the AXI clock, and the master follows ``axi_phase`` in every mode. Both grades'
tops were laid out anew from their copies (release 1.3 from release 1.2's RTL at
7.272 ns, release 2.2 from release 2.1's at 6.4 ns with the grade's spare cells) on
release 1.2's outline and pins, each with its partition rebuilt byte for byte in its own
build root (``scripts/same_layout.sh``, seen to fail on a copy with one cell moved).

Test
----

The bench of both copies now drives and samples the AXI port at the edges that
``axi_phase`` marks in every mode (``eco/bench-1.3.patch``, ``grade/bench-2.2.patch``),
and the FILL_ADDR and CONTROL checks of the old test-mode rule are gone. The new test
``axi_test_mode`` writes and reads registers back to back at the grade's core clock
while TEST_CTRL sets and clears test mode five times each way (clearing alternately by
TEST_CTRL and by ``trst_n`` at a random point of the core cycle), with a protocol check
at the ports on every AXI edge, ``axi_phase`` checked in every core cycle, a START
refused in test mode and an AXI reset in test mode in the middle of a read. Sign-off
takes twelve bench runs at most, so the lists run it after ``test_mode_reset`` in the
same run, from a fresh reset.

================================= ===================== =====================================================
copy                              seeds                 result (Verilator, +test=axi_test_mode)
================================= ===================== =====================================================
release 1.2 with the new bench    1 to 8                FAIL at the first entry into test mode, cycles 253 to
                                                        303: ``s_axi_ outputs changed at a clk_core edge that
                                                        is no AXI edge``
release 2.1 with the new bench    1 to 8                FAIL at the first entry, cycles 289 to 343
release 1.3                       1 to 100              PASS, 420 to 500 transactions a run
release 2.2                       1 to 100              PASS
================================= ===================== =====================================================

With ``+keep_going`` on release 1.2 (seed 1) the run went on to the failures of the
field: a second request taken while one was in flight, RVALID or BVALID falling before
READY, BVALID with no write outstanding, master time-outs and, at some seeds, a wrong
read value. At least three of the ten changes must meet a transaction in flight, or the
run fails; the fewest seen in 200 runs was four. The first sign-off run of the combined
run failed on the RTL (PERIOD read 00003110 where 00003111 was expected) because the
second test started from the first test's register image and model; ``fresh_start``
resets them with the pins, and the combined run then passed at seeds 1 to 6 on both
grades. Each configuration's ``[[fault]]`` puts the mux back (the RTL patch reversed)
and must fail the bench in the sign-off run.
