Release 2.1: STICKY after an AXI reset alone, and the bist race's first phase
=============================================================================

In release 1.2 the STICKY view in ``axi_regs`` is frozen by a core reset and unfrozen by
an accepted START or an AXI reset. An AXI reset alone clears the view only while it
lasts, and once it ends STICKY loads the channels' bits through the sticky mask again.
Release 2.1 of the 2.5 Gb/s grade makes the AXI reset set the freeze flag instead
(``grade/rtl-2.1.patch``), so STICKY reads 0 from an AXI reset until the next accepted
START, with or without a core reset, and also through the drain of a run that the reset
stops. This record covers the model and bench patches that go with that change, and the
change to the ``bist`` run's race.

Model
-----

``grade/model-2.1.patch`` changes one function of ``fmt_model``. ``axi_reset()`` used to
clear ``sticky_frozen``. It now sets ``sticky_kept`` to 0 and ``sticky_frozen`` to 1, so
``sticky()`` returns 0 until ``start()`` or ``clear_sticky()`` (an accepted START, with or
without a first vector) ends the freeze. ``core_reset()`` is untouched, so a core reset
alone still keeps the last run's bits, and a refused START, which never reaches
``start()``, still changes nothing. The bench calls ``axi_reset()`` in every cycle in
which ``axi_rst_n`` is low, and a core reset during the freeze copies the 0 into
``sticky_kept`` again.

Tests
-----

``grade/bench-2.1.patch`` adds the cases to the run ``reset_axi``, since the top's design
file already lists twelve runs. They are one block of tasks after ``test_reset_axi``
(``test_sticky_axi_alone`` and the tasks it calls), called after ``test_sticky_axi_reset``. Each
case places an AXI reset alone at one point, on each of the two ``axi_phase``
alignments. The pin falls at a falling clk_core edge either in a core cycle with
``axi_phase`` high (offset 0) or in the cycle after it (offset 1), and is released after
four cycles.

=============== ===========================================================================
case            set-up before the AXI reset
=============== ===========================================================================
in mid-run      the two sticky vectors (timing set 10, widen on every channel) looped until
                STOP on all channels, reset 100 cycles after START
stopped         one pass of the same loop, which leaves STICKY at ``0000ff00``
in the freeze   the same pass, then a core reset (at the other offset), which keeps
                ``0000ff00``
=============== ===========================================================================

STICKY is read after every step and checked against the model, which drops the timing
guesses that disagree. No read has a fixed value, so the same bench passes on release
1.2's RTL with its model and on release 2.1's RTL with its model.

===================================== ====================================================
step                                  reads
===================================== ====================================================
set-up                                in the run (mid-run case), after the pass, after the
                                      core reset (freeze case)
AXI reset                             first access, then after the drain (mid-run case)
START refused during BIST             while BIST runs, and after its abort
START refused in test mode            in test mode, and after test mode is cleared
accepted START                        between the run's first vector (timing set 11, no
                                      bit) and its second 64 cycles later, and after the
                                      run
===================================== ====================================================

The accepted run enables another channel set in each of the six sequences (``5A``,
``A5``, ``3C``, ``C3``, ``0F``, ``F0``), so the read after it shows bits that differ
from the set-up's.

The first access after each AXI reset is presented in the first clk_axi cycle after the
release: ``watch_first_access`` counts the core cycles with ``axi_phase`` high from the
pin's rise and fails unless the request is up at the second of them. On offset 1 with
no run under way (stopped and in the freeze) that access is a CHANNEL_EN write with no
wait states, followed by the STICKY read and a read of every register against its reset
value. In the other four sequences it is the STICKY read itself. In mid-run the STATUS
read after it must still show DRAINING, so that read lies inside the drain. Over seeds 1
to 100 the STATUS read ended 26 to 30 core cycles after the pin fell, and all 200 found
DRAINING.

The patch adds 160 lines to the bench, all but six of them in that block. The
``reset_axi`` log keeps its first 21 lines as before and then prints each step and read
of the new cases (60 STICKY reads in the run against 8 before). The other ten runs' logs
are unchanged line for line.

The bist race
-------------

In the race of a START against a BIST start (``runs/release-2.0-bench.rst``), shifts 1 to
3 start their TEST_CTRL scan at a rising tck edge, but shift 0 started right after the
ERROR write that ends the previous attempt, anywhere in the tck cycle. Its update then
came 325 to 375 ns after the fork instead of 350 ns, which spreads the meeting point over
about eight core cycles at 6.4 ns, and at some seeds every offset of the window lay
before it. The patch makes shift 0 wait for a rising tck edge before its scan as well
(``if (shift == 0) @(posedge tck)``). The window (39 to 50 at 6.4 ns) is as in release
2.0.

============================== =========== ============================= =====================
copy                           seeds       START refused (shift 0 to 3)  failing seeds
============================== =========== ============================= =====================
grade's copy before the patch  1 to 100    0-6, 2-4, 2-4, 2-4            7, 76, 94 (shift 0,
                                                                         no START refused)
grade's copy with the patch    1 to 100    2-4 in every shift            none
release 2.1's copy             1 to 100    2-4 in every shift            none
============================== =========== ============================= =====================

Every seed from 1 to 100 passes at 6.4 ns in both copies, and every shift saw two to four
refused STARTs of twelve at every seed. At seed 1 the counts are 3/9 3/9 3/9 2/10 (START
refused / BIST refused) against 2/10 3/9 2/10 2/10 before. The grade's copy runs only at
6.4 ns, and release 1.2's run at 7.272 ns is not in this copy and stays as released.

Runs
----

All runs are Verilator builds through ``tb/bench.mk`` at 6.4 ns in copies under the build
folder, seed 1 unless given.

============================================= ============ ===================================
copy (RTL, model, bench)                      runs         result
============================================= ============ ===================================
grade's copy (1.2, 1.2, with 2.1 tests)       all twelve   12 PASS
release 2.1's copy (2.1, 2.1, with 2.1 tests) all twelve   12 PASS
grade's copy                                  reset_axi    PASS at seeds 1 to 100
release 2.1's copy                            reset_axi    PASS at seeds 1 to 100
spare base function (1.2, 2.1, 2.1 tests)     all twelve   11 PASS, reset_axi FAIL, 22 reads
spare base function                           reset_axi    FAIL at seeds 1 to 100, 22 reads each
RTL patch alone (2.1, 1.2, 2.1 tests)         all twelve   11 PASS, reset_axi FAIL, 22 reads
model patch on release 2.0's bench (1.2, 2.1) all twelve   12 PASS
============================================= ============ ===================================

The spare base function is release 2.1's copy with ``rtl/top/axi_regs.sv`` taken from
the grade's copy, which is the grade's copy with the model patch alone, since the RTL
patch changes nothing else. The model patch therefore fails the grade's RTL and passes
release 2.1's. The RTL patch against release 1.2's model fails the same 22 reads the
other way round (STICKY ``00000000``, model ``0000ff00``). Release 2.0's bench with the
new model passes on release 1.2's RTL, since none of its reads follows an AXI reset alone
with bits set. The team's simulator (``BENCH_SIM`` of the tool include) ran ``reset_axi``
and ``bist`` on the same three function copies and gave the same verdicts: no error on
either release's copy, 22 on the spare base function.

The sign-off command's function checks, ``--only design,bench``, on both configurations:

==================== =============================== ====== ======= ===============
configuration        output folder                   design bench   simulation
==================== =============================== ====== ======= ===============
``fmt_top_2g5``      ``build/signoff/bench_base``    14/14  16/16   11.4 s
``fmt_top_2g5_eco``  ``build/signoff/bench_eco``     14/14  16/16   12.2 s
==================== =============================== ====== ======= ===============

::

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 119 s
  SIGNOFF PARTIAL fmt_top_2g5_eco (not signed off): 2 passed; not run: lock, coverage, ...

Run times in Verilator, from the logs of ``tb/bench.mk``:

================== ======================== ========================
run                before                   after
================== ======================== ========================
reset_axi          45 us simulated, 0.21 s  148 us simulated, 0.59 s
bist               198 us, 1.80 s           198 us, 1.86 s
all twelve         11.2 s                   12.2 s
================== ======================== ========================

The ``reset_axi`` watchdog is 300 us, and all twelve runs stay well inside the sign-off
command's 40 s.

Reads that fail on the spare base
---------------------------------

Release 2.1's bench with its model on release 1.2's ``axi_regs``, run ``reset_axi``, seed
1. Offset 0 asserts the AXI reset with ``axi_phase`` 1, offset 1 with ``axi_phase`` 0.
Every failing read expects ``00000000`` (release 2.1's model) and sees ``0000ff00``, the
set-up run's widen bits on all channels, which release 1.2 reloads once the reset ends::

  ERROR at cycle 7176 (45923200): STICKY reads 0000ff00, model 00000000

============ ====== ================================ =====
case         offset read                             cycle
============ ====== ================================ =====
in mid-run   0      first access, inside the drain   7176
in mid-run   0      after the drain                  7258
in mid-run   0      START refused during BIST        7460
in mid-run   0      after the BIST abort             7712
in mid-run   0      START refused in test mode       7794
in mid-run   0      after test mode                  7842
in mid-run   1      first access, inside the drain   9318
in mid-run   1      after the drain                  9394
in mid-run   1      START refused during BIST        9600
in mid-run   1      after the BIST abort             9852
in mid-run   1      START refused in test mode       9909
in mid-run   1      after test mode                  9956
stopped      0      first access                     11391
stopped      0      START refused during BIST        11599
stopped      0      after the BIST abort             11851
stopped      0      START refused in test mode       11926
stopped      0      after test mode                  11975
stopped      1      after the CHANNEL_EN write       13423
stopped      1      START refused during BIST        13773
stopped      1      after the BIST abort             14023
stopped      1      START refused in test mode       14097
stopped      1      after test mode                  14145
============ ====== ================================ =====

The same 22 reads fail at every seed from 1 to 100. The reads before each AXI reset, after
each accepted START and after its run pass, and so does every read of the freeze case: a
core reset has already cleared the channels there, so release 1.2 reloads 0 after the AXI
reset and release 2.1 holds 0. That case checks only that the two releases agree.

Commands
--------

The copies are made by the make targets and ``scripts/patched_copy.sh``, and each bench
is built in a copy of its own under ``build/work``::

  make grade-src grade-eco-src
  cp -r build/2g5/src build/work/final-base
  cp -r build/2g5eco/src build/work/final-eco
  cp -r build/2g5eco/src build/work/final-spare
  cp build/2g5/src/rtl/top/axi_regs.sv build/work/final-spare/rtl/top/axi_regs.sv
  cp -r build/2g5eco/src build/work/rtl-only
  cp build/2g5/src/model/fmt_model.sv build/work/rtl-only/model/fmt_model.sv
  scripts/patched_copy.sh build/work/model-oldbench eco/rtl.patch eco/model.patch eco/bench.patch \
    eco/rtl-1.2.patch eco/model-1.2.patch eco/bench-1.2.patch grade/bench-2g5.patch grade/model-2.1.patch
  make -C build/work/final-base -f tb/bench.mk build/bench/verilator/Vfmt_tb BENCH_THREADS=3
  make -C build/work/final-base -f tb/bench.mk bench-verilator BENCH_PERIOD_NS=6.4 \
    BENCH_TESTS="workload idle two_partitions control edges random reset_core reset_axi reset_tap bist test_mode test_mode_reset"

and the same in the other copies. The seeds ran the built bench directly::

  build/work/final-base/build/bench/verilator/Vfmt_tb +test=bist +seed=N +period_ns=6.4
  build/work/final-base/build/bench/verilator/Vfmt_tb +test=reset_axi +seed=N +period_ns=6.4

The sign-off command's checks::

  signoff run signoff/fmt_top_2g5.toml -j 3 --only design,bench --out build/signoff/bench_base
  signoff run signoff/fmt_top_2g5_eco.toml -j 3 --only design,bench --out build/signoff/bench_eco

Open
----

Not run here: the gate-level, coverage and mutant checks on either copy, and the ECO
netlist, which does not exist yet. The spare base's netlist must fail the same reads
(the fault entry of ``fmt_top_2g5_eco``), and the ECO top must pass them. The
specification's "Sticky bits" and the interface's "STICKY" still describe release 1.2's
AXI reset and say that no bench run reads STICKY after an AXI reset alone, which
``reset_axi`` now does. The START refused in test mode is retried up to twelve times
until its response meets ``axi_phase`` high. At seed 1 the six sequences needed one to
five attempts.
