Both levels: scan capture at the test clock, and the reset bypass on a kit mux
===============================================================================

The shift constraints of both levels held ``scan_en`` at 1, and the flow repaired hold
with the functional constraints alone. The capture cycle of a stuck-at pattern runs at
the same 40 ns test clock, with test mode on, so it was meant to be timed in no mode.
In fact the kit's scan flops check their functional data pin whatever the scan enable
holds, so the functional data pins were already timed in the old shift mode. What went
untimed were the paths that ``scan_en`` itself starts (the flops' scan enables, the
clock gates' test enables and the gates that hold the scan outputs low), and the layout
never repaired anything in test mode.

With ``scan_en`` left free, sign-off on the unchanged layouts found::

  fail output_setup/shift/slow_1p08V_125C: -2.4844 ns (at least 0), scan_en to scan_out[1]; 9 of 630 endpoints miss, by 17.76 ns in all
  fail unlisted/shift: 1455 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to u_stream_fill.fill_addr[7] (clk_core), rst_core_n (asynchronous) to u_vector_dist.valid_pipe[1] (clk_core), trst_n (asynchronous) to u_clock_reset.u_tap_reset.rst_n (tck)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The first two are the top's, the last the partition's. The ``scan_en`` net of the top
had a single ``sg13g2_buf_1`` at its port, with 0.92 ns of slew on its output, and the
partition's had no port buffer, because the functional mode that the flow repaired held
it constant.

Fix
---

Every layout stage now reads the shift constraints as a mode of its own, with scenes at
the stage's corners, and the repairs of the tree, global-route and ECO stages see both
modes. The tree stage adds the shift mode only after the tree: while its scenes exist,
the mean clock arrival that places the port budgets also counts the AXI registers, which
are on clk_core only in test mode, and a functional budget of the top came to refer to
an AXI register. That left the serializer outputs 0.94 ns short at the end of the tree
stage until the next stage read the constraints again.

In shift the reset pins reach the clears directly, so the top has a crossing entry for
them in that mode alone. The TAP reset is never bypassed, and its entry now holds in
every mode.

The rebuilt top then failed the flat timing over the partitions by 0.043 ns, from
``scan_in[9]`` to a scan data pin in partition 3, on a 7.272 ns budget in the functional
mode, where no flop selects its scan data. The top's functional and BIST constraints now
hold the scan inputs at 0, so those paths are timed in shift alone.

Reset bypass
------------

``axi_rst_n`` was listed with the scheme ``other``, because synthesis had built the test
bypass of ``reset_sync`` of gates with a consensus term (pin and last stage), through
which the pin reached the AXI registers' clears. The bypass is now a kit mux behind the
wrapper ``reset_mux``, and the crossing search takes it as a plain reset::

  func  axi_rst_n  asynchronous  u_clock_reset.u_axi_reset.stages[0]  clk_core  reset/axi_rst_n

The register banks behind these clears did not gain clock gates, which the synthesis
notes had expected. Synthesis refuses a gate behind a clear that the raw pin, under its
timing exception, or the test mode bit, from tck, can reach, and it judges this by the
netlist, not by the case analysis that holds test mode low. Trials on the top's
synthesis alone, none of them committed:

================================================================ =========== ===========
netlist and constraints                                          gated bits  gated regs
================================================================ =========== ===========
bypass of gates (before)                                         40          705
bypass on the kit mux (after)                                    39          704
kit mux with its select tied to 0                                39          704
kit mux, select tied to 0, reset exceptions narrowed             652         894
kit mux, select from a clk_core synchronizer, exceptions         652         894
narrowed to the synchronizers' first stages
no bypass at all                                                 756         998
================================================================ =========== ===========

Gated registers are ``synth_counts.txt`` (1,451 registers at the top, the root gates
of the RTL included). Gating the banks therefore needs a bypass select on clk_core
(with its first stage kept out of the chains and its second stage too, since a shifted
select would fire the resets) and narrower reset exceptions. That changes the test
architecture and is left open.

The partition has no reset synchronizer of its own. Its ``rst_core_n`` comes from the
top's ``part_rst_n``, a test-mode choice in ``clock_reset`` that synthesis maps to one
``sg13g2_mux2_1`` and that drives only the partitions' pins, so neither the crossing
check nor the top's gating sees it. The partition's own synthesis gates 2,490 of its
2,641 registers. The names that the crossing entries use (``stages``, ``first_stage``,
``rst_n``) are unchanged.

Results
-------

Worst slack in the shift mode (ns), split by endpoint: capture is every functional data
pin, SRAM pin, partition pin and output port, shift is the scan data and scan enable
pins, lockup latches, partition scan inputs and ``scan_out``. The split comes from
timing sessions of our own on sign-off's exported netlist and parasitics, with the
committed constraints, and its pin slacks carry no reconvergence credit (within 0.06 ns
of sign-off's own figures). Old constraints means ``scan_en`` held at 1, on the layouts
before the change.

======= ====== ======== ================ ================ ================
level   corner path     old constraints  new, old layout  after
======= ====== ======== ================ ================ ================
part    slow   capture  14.163 / 0.483   14.163 / 0.483   13.998 / 0.479
part    fast   capture  15.142 / 0.168   15.142 / 0.168   15.129 / 0.162
part    slow   shift    14.667 / 0.474   9.327 / 0.427    11.914 / 0.473
part    fast   shift    15.352 / 0.151   13.185 / 0.139   14.176 / 0.161
top     slow   capture  4.353 / 0.428    4.353 / 0.428    4.393 / 0.424
top     fast   capture  4.632 / 0.139    4.632 / 0.139    4.620 / 0.101
top     slow   shift    17.494 / 0.481   -2.538 / 0.481   3.672 / 0.480
top     fast   shift    18.825 / 0.166   3.786 / 0.166    5.939 / 0.147
======= ====== ======== ================ ================ ================

Each cell is setup / hold. The top's worst capture setup is ``jtag_tdo`` on tck, and its
worst capture hold after the change is an AXI register's data pin
(``u_axi_regs.write_data[13]``) on clk_core through the test clock mux. Hold is met at
both corners on both levels.

============================================ ==================== ====================
sign-off figure                              old layout           after
============================================ ==================== ====================
partition setup, all modes (ns)              +0.714               +0.849
partition hold, all modes (ns)               +0.139               +0.161
top setup, all modes (ns)                    -2.484 (shift)       +0.771 (func)
top hold, all modes (ns)                     +0.139               +0.101 (shift, fast)
top port skew (ns, at most 0.5)              0.485                0.284
top crossings                                fail (1455 unlisted) pass
partition electrical                         fail (port_buffers)  pass
flat func slow setup / hold                  +0.515 / +0.428      +0.605 / +0.469
flat shift fast setup / hold                 +4.632 / +0.085      +4.620 / +0.114
============================================ ==================== ====================

The old layout column is timed with the new constraints, but for the flat rows, which
are the final sign-off run's.

Runs
----

Each level was rebuilt with ``make gds-part views-part gds-top PNR_THREADS=3`` and checked
with ``signoff run signoff/NAME.toml --only
slack,constrained,exceptions,sdc,clocks,crossings,electrical -j 3``, before on the old
layouts and after on the new ones. Beside that, on the final state:
``--only design,bench`` at both levels, ``--only structure,equiv,rtl,size`` and ``--only
gatesim`` at the top, and ``make check-scan``, ``make check-xprop`` and ``make
check-flat-timing`` (on the exports of these runs) all passed.

Not run: the rest of the sign-off command (placement, grid, routing, antennas, IR,
power, DRC, LVS, mutants, coverage) on the rebuilt layouts, and the own power, IR,
insertion and gating checks. The grid was being changed at the same time in another
branch, so those wait for the merged layout.
