Northwich-FMT release 1.1
=========================

Release 1.1 of the edge formatter is commit 0c838df. It closes a hole of release 1.0.1
(commit a714742): the interface left a CONTROL write in test mode unspecified, and the
core started a pattern on a START there, with ``clk_axi`` on ``clk_core`` and the reset
synchronizers bypassed. In release 1.1 a START in test mode is refused while the core is
stopped and ignored while it runs or drains, test mode stops a run as STOP does, and a
core reset in test mode no longer hides test mode from the core for two cycles.

The change is a late one, made as a functional ECO. The sources in ``rtl/``, ``model/``
and ``tb/`` stay as released, so that make still rebuilds release 1.0.1's top. The change
to the RTL, the model and the testbench is a set of patches in ``eco/``, which make
applies to a copy under the build folder, and the layout change is a scripted stage on
1.0.1's routed top (``flow/func_eco.tcl``). The partition is that of release 1.0.1. The
run record is ``runs/release-1.1-eco.rst``.

Verdict
-------

``make signoff SIGNOFF_ARGS=--release`` built the partition and release 1.0.1's top from
the RTL to filled GDS on a clean checkout of commit 0c838df, with an empty build folder,
then the ECO and its views and GDS, and ran the sign-off command with the release bars on
the three configurations, then the ECO's equivalence and the project's own checks on the
ECO's layout. It took 109 minutes 28 seconds.

================ ============== ==================================================================
configuration    verdict        checks
================ ============== ==================================================================
``fmt_part``     SIGNOFF PASS   31 passed; frozen, rebuilt and levels not applicable
``fmt_top``      SIGNOFF PASS   32 passed; frozen and rebuilt not applicable
``fmt_top_eco``  SIGNOFF PASS   33 passed; rebuilt not applicable
own checks       pass           on the ECO's layout: equivalence, reset, scan shift and capture,
                                BIST, activity, insertion, gating, flat timing, power, IR and
                                outline
================ ============== ==================================================================

``fmt_top`` is release 1.0.1's top, where the ECO starts, and ``fmt_top_eco`` the ECO,
which is the top that goes out. The ECO's configuration includes the top's locked limits
unchanged, with the top's corners and modes, the testbench of the patched copy and a
``[frozen]`` table that starts at 1.0.1's routed top and keeps ports, pins, pin order,
outline, placement and clock tree, with no exception. Its goals on the ECO's size were
set from the plan of the change. ``signoff/pending`` is empty, and ``signoff lock``
passes with ``tb/`` as released.

What changed against 1.0.1
--------------------------

=========================================== ============================ ============================
figure                                      1.0.1                        1.1
=========================================== ============================ ============================
START in test mode while stopped            starts a pattern             refused (START_REFUSED)
test mode while running                     run goes on                  stops as for STOP
core reset in test mode                     test mode hidden 2 cycles    test mode stays seen
test-mode synchronizer's clear              core reset                   TAP reset
testbench runs                              10                           12
cells added / removed / moved (ECO)         --                           3 / 0 / 0
nets rerouted (ECO)                         --                           11
setup, top, func slow                       +0.409 ns                    +0.409 ns
hold, top, fastest mode                     +0.116 ns                    +0.116 ns
setup / hold, flat                          +0.407 / +0.107 ns           +0.407 / +0.107 ns
insertion, flat, slow                       4.452 ns                     4.452 ns (clk_axi 3.006)
top's sign-off IR, worst node               0.787 / 0.787%               0.787% (u_part0 pins)
both levels at 1.25x, own check             0.934 / 0.903%               0.934 / 0.903%
power, own check, full / idle / two         188.1 / 4.2 / 96.0 mW        188.1 / 4.2 / 96.0 mW
mutants of the top, all / control           86.7% / 85%                  86.7% / 90%
top cell area                               193,789 um2                  193,814 um2
die areas, top / partition                  7,315,551 / 841,481 um2      the same
=========================================== ============================ ============================

Pairs are VDD / VSS. Besides the patches and the ECO stage, the release adds the ECO's
sign-off configuration (``signoff/fmt_top_eco.toml``, with the settings that it shares
with the top in ``signoff/fmt_top_common.toml``), the ECO's build root and its targets
(``eco/eco.mk``), its equivalence job (``make equiv-eco``), a line in the hand-off
manifest on where each level comes from, and the ECO's function checks in CI. The
documents give the behaviour of release 1.1: the interface's test-mode table and
requests that meet, the sequencer's accept term, the test-mode synchronizer, the
end-of-scan procedure in the integration notes and review rows E1 to E5.

Hand-off
--------

``make handoff`` writes ``build/handoff`` from the release run's build: the ECO's top as
``fmt_top`` and release 1.0.1's partition as ``fmt_part``. Its manifest begins:

::

  Northwich-FMT hand-off

  commit: 0c838df9d3d04a73c7869f611ef4d61cf4a81421
  work tree: clean

  levels:
    fmt_part: the partition of release 1.0.1 (build/fmt_part), signed off as fmt_part
    fmt_top: the release 1.1 ECO of release 1.0.1's routed top (build/eco/fmt_top), signed off as fmt_top_eco; fmt_top is the 1.0.1 top it starts from

  sign-off verdicts:
    fmt_part: SIGNOFF PASS (release run, version 1.6d, all 18 inputs equal to this commit's)
    fmt_top: SIGNOFF PASS (release run, version 1.6d, all 42 inputs equal to this commit's)
    fmt_top_eco: SIGNOFF PASS (release run, version 1.6d, all 43 inputs equal to this commit's)

  timing views against the routed layouts:
    fmt_part slow, 26 figures, largest difference 0.0024 ns, limit 0.010 ns, PASS
    fmt_part typ, 26 figures, largest difference 0.0013 ns, limit 0.010 ns, PASS
    fmt_part fast, 26 figures, largest difference 0.0009 ns, limit 0.010 ns, PASS
    fmt_top slow, 30 figures, largest difference 0.0085 ns, limit 0.010 ns, PASS
    fmt_top typ, 30 figures, largest difference 0.0051 ns, limit 0.010 ns, PASS
    fmt_top fast, 30 figures, largest difference 0.0018 ns, limit 0.010 ns, PASS


Open items
----------

The README lists what is open. New with this release: a refused START after a core reset
clears STICKY, a fault of ``axi_regs`` that release 1.0.1 has too (after a START refused
during BIST) and that the change does not touch; the bench sees closed gates after a
drain in test mode only through STATUS; and the SRAM contents after scan are reasoned
undefined, not simulated.
