Northwich-FMT release 1.2
=========================

Release 1.2 of the edge formatter is commit 770d6ef. It fixes two faults of release
1.1's STICKY register, both in the freeze that ``axi_regs`` holds after a core reset so
that STICKY keeps the last run's bits while the core reset clears the channels. On one
of the two ``axi_phase`` alignments the freeze set one cycle too late, so a plain core
reset could load 0 into STICKY. And any START pulse ended the freeze, so a START refused
after a core reset (during BIST, or in test mode) made STICKY read 0. In release 1.2 the
view's load is held while the core reset is low, and only the sequencer's accept term
ends the freeze. From a core reset until the next accepted START, STICKY reads the last
run's bits on either alignment and through any refused START.

Like release 1.1, the change is a functional ECO. The tree's ``rtl/``, ``model/`` and
``tb/`` stay as released, so make still rebuilds release 1.0.1's top, and release 1.1
builds and signs off as before. Release 1.2's patches (``eco/rtl-1.2.patch``,
``eco/model-1.2.patch``, ``eco/bench-1.2.patch``) go onto a copy of their own after
release 1.1's, and its ECO (``flow/func_eco2.tcl``) runs on release 1.1's routed top in a
build root of its own (``build/eco2``). The partition is that of release 1.0.1. The run
record is ``runs/release-1.2-eco.rst``.

Verdict
-------

``make signoff SIGNOFF_ARGS=--release`` built the partition and release 1.0.1's top from
the RTL to filled GDS on a clean checkout of commit 770d6ef, with an empty build folder,
then release 1.1's ECO on that top and release 1.2's ECO on 1.1's, with their views and
GDS, and ran the sign-off command with the release bars on the four configurations, then
both ECO equivalences and the project's own checks on release 1.2's layout. It took 152
minutes 58 seconds (``runs/release-1.2-signoff.rst``).

================= ============== ==================================================================
configuration     verdict        checks
================= ============== ==================================================================
``fmt_part``      SIGNOFF PASS   31 passed; frozen, rebuilt and levels not applicable
``fmt_top``       SIGNOFF PASS   32 passed; frozen and rebuilt not applicable
``fmt_top_eco``   SIGNOFF PASS   33 passed; rebuilt not applicable
``fmt_top_eco2``  SIGNOFF PASS   33 passed; rebuilt not applicable
own checks        pass           on release 1.2's layout: both ECO equivalences, reset, scan shift
                                 and capture, BIST, activity, insertion, gating, flat timing,
                                 power, IR and outline
================= ============== ==================================================================

``fmt_top`` is release 1.0.1's top, ``fmt_top_eco`` release 1.1's and ``fmt_top_eco2``
release 1.2's, which is the top that goes out. Release 1.2's configuration includes the
top's locked limits unchanged, with the top's corners and modes, the bench of the
twice-patched copy, release 1.1's reset crossing of the test-mode synchronizer and a
``[frozen]`` table that starts at release 1.1's routed top and keeps ports, pins, pin
order, outline, placement and clock tree, with no exception. The change is not
metal-only, so ``base_layers`` is not kept. Its goals on the ECO's size were committed
from the stated gate-level patch before the ECO ran. ``signoff/pending`` is empty, and
``signoff lock`` passes with ``tb/`` as released.

After commit 770d6ef only documents and one CI rule changed. At 770d6ef ``make ci`` ran
none of the four configurations' function checks, because its pattern rule for them
matched no phony target, and passed without them; since afbd806 the rule is a static
pattern rule and the checks run. The release run uses no CI rule.

What changed against 1.1
------------------------

=========================================== ============================ ============================
figure                                      1.1                          1.2
=========================================== ============================ ============================
STICKY after a core reset, either alignment kept on one, 0 on the other  kept on both
STICKY after a START refused after a reset  0                            kept
end of the STICKY freeze                    any START pulse              accepted START or AXI reset
testbench runs                              12                           12 (cases in the reset runs)
cells added / removed / resized / moved     3 / 0 / 0 / 0 (on 1.0.1)     1 / 0 / 0 / 0 (on 1.1)
nets rerouted (ECO)                         11                           6
setup, top, func slow                       +0.409 ns                    +0.409 ns
hold, top, fastest mode                     +0.116 ns                    +0.116 ns
setup / hold, flat                          +0.407 / +0.107 ns           +0.407 / +0.107 ns
insertion, flat, slow                       4.452 ns                     4.452 ns (clk_axi 3.006)
top's sign-off IR, worst node               0.787%                       0.787% (u_part0 pins)
both levels at 1.25x, own check             0.934 / 0.903%               0.934 / 0.903%
power, own check, full / idle / two         188.1 / 4.2 / 96.0 mW        188.1 / 4.2 / 96.0 mW
mutants of the top, all / control           86.7% / 90%                  86.7% / 95%
top cell area                               193,814 um2                  193,823 um2
die areas, top / partition                  7,315,551 / 841,481 um2      the same
=========================================== ============================ ============================

Pairs are VDD / VSS. Besides the patches and the ECO stage, the release adds release
1.2's sign-off configuration (``signoff/fmt_top_eco2.toml``) and design file, its build
root and targets (``eco/eco2.mk``: ``eco2-src``, ``eco2-synth``, ``eco2-route``,
``eco2-layout``, ``eco2-activity``, ``eco2-reset-paths`` and ``eco2-CHECK``), its
equivalence job (``make equiv-eco2``), the netlist queries that both ECO stages share in
form (``flow/eco_queries.tcl``), the report of the core reset's paths to STICKY, and
release 1.2's function checks in CI, which now runs the four configurations' function
checks beside the layout. Every build step, the patched copies, extraction, views, GDS
and pictures included, now reruns on the content of its inputs rather than their dates.
The documents give the behaviour of release 1.2: the interface's STICKY section and
test-mode table, the specification's sticky bits, and review rows S1 and S2 of the
change.

Hand-off
--------

``make handoff`` writes ``build/handoff`` from the release run's build: release 1.2's
top as ``fmt_top`` and release 1.0.1's partition as ``fmt_part``. Its manifest begins:

::

  Northwich-FMT hand-off

  commit: 770d6efd5ee7599524fc9619fe98d8617e27b118
  work tree: clean

  levels:
    fmt_part: the partition of release 1.0.1 (build/fmt_part), signed off as fmt_part
    fmt_top: the release 1.2 ECO (build/eco2/fmt_top) of release 1.1's routed top (build/eco/fmt_top, signed off as fmt_top_eco), which is itself the release 1.1 ECO of release 1.0.1's routed top (build/fmt_top, signed off as fmt_top); release 1.2's top is signed off as fmt_top_eco2

  sign-off verdicts:
    fmt_part: SIGNOFF PASS (release run, version 1.6d, all 18 inputs equal to this commit's)
    fmt_top: SIGNOFF PASS (release run, version 1.6d, all 42 inputs equal to this commit's)
    fmt_top_eco: SIGNOFF PASS (release run, version 1.6d, all 43 inputs equal to this commit's)
    fmt_top_eco2: SIGNOFF PASS (release run, version 1.6d, all 43 inputs equal to this commit's)

  timing views against the routed layouts:
    fmt_part slow, 26 figures, largest difference 0.0024 ns, limit 0.010 ns, PASS
    fmt_part typ, 26 figures, largest difference 0.0013 ns, limit 0.010 ns, PASS
    fmt_part fast, 26 figures, largest difference 0.0009 ns, limit 0.010 ns, PASS
    fmt_top slow, 30 figures, largest difference 0.0085 ns, limit 0.010 ns, PASS
    fmt_top typ, 30 figures, largest difference 0.0050 ns, limit 0.010 ns, PASS
    fmt_top fast, 30 figures, largest difference 0.0018 ns, limit 0.010 ns, PASS

It holds 28 files, 353,317,372 bytes, each with its size and sha256 in the manifest.

Open items
----------

The README lists what is open. New with this release: an AXI reset without a core reset
clears STICKY only while it lasts, against the earlier specification's text, which the
RTL of no release has followed (found by reading, no bench run reads STICKY there); the
interface does not give how long after ``rst_core_n`` rises a timing-set command is
still aborted; the bench's model can lag the design's STICKY after a core reset in the
middle of a run, which no run reads before the next accepted START; and release 1.1's
ECO script calls the router's wiring check by its own name. The mutation check ran after
release 1.2's ECO stage was first scripted and run, not before it as planned.
