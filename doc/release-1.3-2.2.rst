Northwich-FMT releases 1.3 and 2.2
==================================

Releases 1.3 (2.2 Gb/s grade) and 2.2 (2.5 Gb/s grade) make ``clk_axi`` safe across a
change of test mode. Up to releases 1.2 and 2.1, ``clk_axi`` came from a mux that
switched between the divider and ``clk_core`` on the TAP's own test mode bit, which
changes at a tck edge or when ``trst_n`` falls, asynchronously to ``clk_core``. An
update that fell in a cycle with the divider low and ``clk_core`` high gave ``clk_axi``
a rising edge in mid-cycle, and the AXI4-Lite slave could take a handshake that the
master never saw. Now ``clk_axi`` is ``clk_core`` behind a clock gate opened by the AXI
phase register, in functional and test mode alike, and only shift opens it on every
edge. The master follows ``axi_phase`` in every mode, and a change of test mode with
``scan_en`` low does not touch the AXI clock (interface page, "Test mode"). In test mode
with ``scan_en`` low the AXI port now behaves as in functional mode, so writes to
FILL_ADDR and CONTROL act there as they do in functional mode.

Both releases have the same RTL change (``eco/rtl-1.3.patch``), applied to release 1.2's
copy and to release 2.1's, and each grade's top is laid out anew from its copy on
release 1.2's outline, ports and pins. Release 2.2 keeps release 2.1's STICKY behaviour,
now in its RTL, and the grade's spare cells. Both keep their grade's partition, which
each build root rebuilds byte for byte. The tops are ``fmt_top_r13`` and
``fmt_top_2g5_r22`` in ``signoff/``, built by ``make r13-layout`` and ``make
r22-layout``.

Layout
------

The AXI branch now starts at the gate, which the clock tree taps early: near 1.3 ns at
release 1.3 and 1.7 ns at release 2.2, where the earlier tap left a clk_core to clk_axi
path with 0.012 ns of setup. The mean arrival that the taps count from now has the AXI
registers with the core registers in shift, which moved it about 0.4 ns earlier, so
release 2.2's port register and loop-buffer SRAMs take offsets of mean-0.1 to keep their
arrival of release 2.1. Release 2.2's top also buffers test mode's net to the partitions,
which case analysis holds constant in every mode and repair therefore skipped
(``dplace(held_nets)``), and taps the AXI reset's last synchronizer stage 0.3 ns early.

================================== ==================== ====================
figure                             release 1.3          release 2.2
================================== ==================== ====================
setup / hold at sign-off           +0.759 / +0.146 ns   +0.022 / +0.160 ns
scan shift, setup / hold           +4.124 / +0.146 ns   +4.231 / +0.160 ns
flat timing, setup / hold          +0.690 / +0.146 ns   +0.083 / +0.160 ns
insertion, slow, flat              4.771 ns             4.766 ns
port skew, clk_core                0.377 ns             0.204 ns
IR at 1x, top, sign-off            0.787%               0.892%
IR at 1.25x, both levels, own      0.924% / 0.896%      1.036% / 1.005%
full load, own check               187.6 mW             212.8 mW
flops behind clock gates           96.5%                96.5%
mutants, all / control             86.7% / 95%          86.7% / 100%
================================== ==================== ====================

Release 2.2's setup margin of 0.022 ns is thin: the release 2.1 top kept 0.102 ns.
The ECO stages of releases 1.1, 1.2 and 2.1, which the new tops no longer need, left
``make signoff`` and CI; they stay in the tree and run at release 2.1's commit, a8da23b.
The records are ``runs/release-1.3-2.2-clock.rst`` (cause, fix and the bench) and
``runs/release-1.3-2.2-signoff.rst`` (sign-off and own checks). No release run has been
made yet.
