Partition: whole sign-off runs
==============================

The routed partition was run through every sign-off check four times in this session.
Every check of the layout, timing, extraction, decks and equivalence passed in each of
them; what changed between runs was the testbench, which was being completed at the
same time, and the layout itself (the ECO stage, a resynthesis of the RTL).

===== ============================= ======== ======== ================================
run   layout                        setup    hold     checks that failed
===== ============================= ======== ======== ================================
1     ``10_route``                  +0.686   +0.058   bench 0 of 10 on the RTL
2     ``11_eco``                    +0.685   +0.153   bench 6 of 13, gatesim
3     ``11_eco``, resynthesized     +0.714   +0.151   bench 10 of 13, gatesim
4     same as 3, ``--record``       +0.714   +0.151   mutants
===== ============================= ======== ======== ================================

Slack is sign-off's worst over the three modes and three corners (ns). The bench and
gatesim failures of runs 1 to 3 failed on the RTL at the same cycles as on the netlists,
so none of them came from the layout. In run 4 every bench, gate-level and coverage run
passes, and one item is left::

  FAIL  mutants      1 of 2 items passed
        fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
        note: survivor 13 (all): rtl/part/fmt_part.sv:307: status_conflict is never reset
  SIGNOFF FAIL fmt_part (not signed off): 27 passed; failed: mutants

That is a measure of the testbench, and it stands in ``signoff/pending`` with its figure.
The row was added after run 4 had started, so run 4 reports FAIL; with the row read it
is OPEN.

Results of run 4:

=============================== ================== ==================
figure                          slow               fast
=============================== ================== ==================
setup slack, func (ns)          +0.714             +1.862
hold slack, func (ns)           +0.474             +0.151
hold slack, shift (ns)          +0.474             +0.151
clock latency (ns)              1.250              0.539
=============================== ================== ==================

======================================= ==================
figure                                  value
======================================= ==================
clock skew, slow (ns)                   0.097
clock slew at typical (ps)              48
die (um)                                1153.44 x 729.54
cell area, no fill (um2)                307,668
utilization (cells and SRAMs / core)    60.8%
router markers, DRC, LVS                0, pass, pass
antenna (check_antennas)                0
power at typical, one copy (mW)         2.44
static IR drop (fed at its pins)        0.003%
======================================= ==================

The partition's power is that of its copy u_part0 in the top's workload. Its IR drop is
small because sign-off feeds it over all 27 TopMetal1 pin shapes of each rail; the drop
from the top's taps to those pins is the top's figure.
