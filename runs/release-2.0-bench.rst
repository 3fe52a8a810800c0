Release 2.0: the bist run's race window at the 6.4 ns core clock
================================================================

The 2.5 Gb/s grade is judged by release 1.2's bench (the tree's ``tb/`` and ``model/``
with the 1.1 and 1.2 patches) run at ``+period_ns=6.4``. One run needs a change for
that. Near its end, ``bist`` sweeps a START write across the TAP's BIST start: for each
of four tck phases (``shift``) it starts a TEST_CTRL scan and writes START a number of
core cycles later, and exactly one of the two must be refused each time. The scan
updates the start bit on the seventh rising tck edge after it starts, 350 ns later at
any core clock, while the offsets count core cycles.

Cause
-----

A START written about seven core cycles before the update meets the bit at the core,
because the write takes that much longer to reach the sequencer than the bit takes
through its synchronizer. At 7.272 ns the update is 48.1 cycles after the scan starts,
and release 1.2's window of 32 to 43 ends two or three offsets past the meeting point.
At 6.4 ns the update is 54.7 cycles after the start, so the meeting point moves later by
350 ns x (1/6.4 - 1/7.272) = 6.6 cycles, seven offsets as measured (the window below
moves by seven and splits the same way). Every START in 32 to 43 then arrives first and wins, so
all 48 attempts refuse the BIST start. Each attempt still has exactly one winner, and
release 1.2's bench passes at 6.4 ns without making the collision once.

Fix
---

``grade/bench-2g5.patch`` goes onto release 1.2's twice-patched copy and is the grade's
only bench change. The window is taken from the update time and the period::

  first = round(350 ns / period) - 16
  last  = round(350 ns / period) - 5

====================== ================= ======================
period                 350 ns in cycles  window (START offsets)
====================== ================= ======================
7.272 ns (release 1.2) 48.1              32 to 43, as released
6.4 ns (release 2.0)   54.7              39 to 50
====================== ================= ======================

After its sweep each phase prints how many offsets refused the START and how many refused
the BIST start, and a phase that saw only one of the two fails::

  BIST race, shift 0, offsets 32 to 43: START refused 0, BIST refused 12
  ERROR at cycle 22008 (140848000): BIST race, shift 0: no START refused at offsets 32 to 43, so the sweep never met the start bit

Nothing else in the bench changes. Release 1.2's window and every other run are as
released at 7.272 ns.

Runs
----

Every run below is on release 1.2's RTL with the six locked patches, built with
Verilator (``--binary --timing``, as the sign-off command's bench runs it) through
``tb/bench.mk`` at seed 1, the bench's default. The counts are START refused / BIST
refused for shifts 0 to 3.

======================================== ======== ========== ========================= ========
run                                      period   window     counts, shift 0 to 3      verdict
======================================== ======== ========== ========================= ========
release 1.2 bench, ``bist``              7.272 ns 32 to 43   not printed               PASS
with the patch, ``bist``                 7.272 ns 32 to 43   2/10 3/9 3/9 3/9          PASS
release 1.2 bench, ``bist``              6.4 ns   32 to 43   not printed               PASS
with the patch, ``bist``                 6.4 ns   39 to 50   2/10 3/9 2/10 2/10        PASS
patch with the window held at 32 to 43   6.4 ns   32 to 43   0/12 0/12 0/12 0/12       FAIL, 4
patch with the window held at 52 to 63   7.272 ns 52 to 63   12/0 12/0 12/0 12/0       FAIL, 4
with the patch, all twelve runs          6.4 ns   39 to 50   as above                  12 PASS
with the patch, all twelve runs          7.272 ns 32 to 43   as above                  12 PASS
======================================== ======== ========== ========================= ========

At 7.272 ns the patch changes nothing that the bench prints: every run's log matches
release 1.2's line for line (every action and STICKY read at the same cycle, the same end
time), apart from the four new count lines in ``bist``. At 6.4 ns the eleven other runs'
logs match release 1.2's at 6.4 ns line for line, and ``bist`` differs only after its
sweep, which now takes 136 core cycles less.

The two held windows are temporary edits of a scratch copy of the patched bench, never
committed. Both ``race_first`` and ``race_last`` were set to constants, and nothing else
was touched. The first shows the new check failing where release 1.2's window stands at
6.4 ns. The second, a window wholly after the meeting point, shows its other message (no
BIST start refused) at 7.272 ns.

The whole run list of release 1.2's design file at 6.4 ns, one run at a time:

================ ======= ======================================
run              verdict figure
================ ======= ======================================
workload         PASS    156.25 Mvectors/s (3276.8 ns for 512 vectors)
idle             PASS
two_partitions   PASS    156.25 Mvectors/s
control          PASS
edges            PASS
random           PASS
reset_core       PASS
reset_axi        PASS
reset_tap        PASS
bist             PASS    counts as above
test_mode        PASS
test_mode_reset  PASS
================ ======= ======================================

The workload's 156.25 Mvectors/s is one vector in every 6.4 ns core cycle, the grade's
goal exactly. At 7.272 ns the same run gives 137.51.

The team's simulator (``BENCH_SIM`` of the tool include) also ran all twelve runs at
both periods on the patched copy, and every run passed. Its random numbers are not
Verilator's, so each run takes another course (the first START of ``bist`` at 6.4 ns comes
at cycle 2542 against 2530) and the counts differ, but every phase saw both outcomes: 4/8
4/8 3/9 4/8 at 6.4 ns and 5/7 3/9 3/9 4/8 at 7.272 ns. Its workload also gave 156.25
Mvectors/s at 6.4 ns.

The window follows the meeting point at other periods too. ``bist`` at 6.0, 6.2, 6.6, 6.8,
7.0, 7.5 and 8.0 ns (windows from 42 to 53 down to 28 to 39) passed, with two to four
refused STARTs of twelve in every phase.

Open
----

Shift 0 is the weak phase. The other three start their scan at a rising tck edge, so the
update is exactly 350 ns later, but shift 0 starts right after an AXI write, at any point
of the tck cycle, and its update comes 325 to 375 ns later. Its meeting point therefore
spreads over about eight cycles at 6.4 ns, while on average only the window's last three
offsets lie past it. With seeds 1 to 100 (``+seed=N``), 7.272 ns passed every seed, but
at 6.4 ns seeds 7, 76 and 94 failed the new check at shift 0 with no START refused. Shifts
1 to 3 saw two to four refused STARTs at every seed and both periods. Seed 1, which the
sign-off command's bench and ``tb/bench.mk`` use, passes at both periods. The miss is
inherited from release 1.2's window, which ends the same two or three offsets past the
meeting point. Moving the window's end later would change release 1.2's window, and
starting shift 0 at a tck edge would change the run's timing at 7.272 ns, so neither was
done here.

Not run: the sign-off command's bench check on the patched copy, since this branch has no
design file for the grade; any gate-level, coverage or mutant run; and the grade's own
RTL, which is not written yet. Every run above is on release 1.2's RTL at the new period
and must be repeated on the grade's RTL patch and netlists.

The grade needed no RTL patch, so its copy's RTL is release 1.2's. Its release run
(``runs/release-2.0-signoff.rst``) then ran the sign-off command's bench, coverage,
gate-level and mutants checks on the grade's copy with this patch, at both grade levels:
all twelve runs of the top and six of the partition passed at 6.4 ns.

Commands
--------

The patched copy is ``build/grade-bench/src``, and ``scripts/grade_bench.sh`` makes it,
builds the bench and keeps each run's log in ``build/grade-bench/logs-PERIOD``::

  scripts/grade_bench.sh 7.272 bist
  scripts/grade_bench.sh 6.4 bist
  scripts/grade_bench.sh 6.4 workload idle two_partitions control edges random reset_core \
    reset_axi reset_tap bist test_mode test_mode_reset
  scripts/grade_bench.sh 7.272 workload idle two_partitions control edges random reset_core \
    reset_axi reset_tap bist test_mode test_mode_reset

Release 1.2's bench for the comparisons, in a copy of its own::

  scripts/patched_copy.sh build/grade-bench/release-1.2 eco/rtl.patch eco/model.patch \
    eco/bench.patch eco/rtl-1.2.patch eco/model-1.2.patch eco/bench-1.2.patch
  make -C build/grade-bench/release-1.2 -f tb/bench.mk bench-verilator BENCH_PERIOD_NS=7.272 \
    BENCH_TESTS="workload idle two_partitions control edges random reset_core reset_axi reset_tap bist test_mode test_mode_reset"

and the same at ``BENCH_PERIOD_NS=6.4``. The held windows, in a scratch copy of the patched
copy::

  cp -r build/grade-bench/src build/grade-bench/unscaled && rm -rf build/grade-bench/unscaled/build
  sed -i -e "s/^    race_first = int'(BIST_UPDATE_NS \/ period_ns) - BIST_RACE_EARLY;/    race_first = 32;/" \
         -e "s/^    race_last = int'(BIST_UPDATE_NS \/ period_ns) - BIST_RACE_LATE;/    race_last = 43;/" \
         build/grade-bench/unscaled/tb/fmt_tb.sv
  make -C build/grade-bench/unscaled -f tb/bench.mk bench-verilator BENCH_TESTS=bist BENCH_PERIOD_NS=6.4

and then 52 and 63 in place of 32 and 43, run at ``BENCH_PERIOD_NS=7.272``. The team's
simulator ran with ``make -C build/grade-bench/src -f tb/bench.mk bench-sim`` and the
tool include's ``BENCH_SIM`` with four threads. The seeds ran the built bench directly::

  build/grade-bench/src/build/bench/verilator/Vfmt_tb +test=bist +seed=N +period_ns=6.4
