Release 2.1: mutation survivors at the 2.5 Gb/s grade's tops
============================================================

The mutants check of ``fmt_top_2g5`` in release 2.0's release run left six survivors,
four of the all-modules draw and two of the control draw. The same check of
``fmt_top_2g5_eco`` on release 2.1's copy drew the same 50 mutants, whose texts differ
only in the line numbers of ``axi_regs`` (release 2.1's RTL patch moves them by two),
and left the same six. None of the six lies in ``axi_regs``, so release 2.1 changes
nothing that they touch, and each answer below holds at both configurations.

We read each survivor against the RTL, the specification and the interface page, and
then ran the mutated top beside the unmutated one in simulation. No survivor can be
killed by a test of behaviour that the specification states. Five change nothing at the
top's ports after reset under any input sequence that we could construct. The sixth (101) shows only
as a BIST run three core cycles shorter, and the specification gives no exact length
for a run. One of the five (106) was proved equivalent by the sign-off command's own
proof in our final run. Every survivor is listed below with its reason. The interface
page has since stated the length of a BIST run, and a check of it in the ``bist`` run
kills 101 (last section); the other five stand.

Results
-------

=================== ====== ====================================================== ==============================================
configuration       mutant place and change                                       outcome
=================== ====== ====================================================== ==============================================
both                0      ``channel.sv:237``, ``u_part3.u_channel1.busy`` with   listed: the channel gate is held open, and the
                           ``read_start`` stuck at 1 (all)                        registers it then clocks reload what they hold
both                14     ``bist_collar.sv:31``, ``u_part0.u_collar1.fail``      listed: a fail needs a faulty cell in SRAM 3,
                           stuck at 0 (all)                                       which no input at the ports can make
both                19     ``root_gate.sv:11``, ``u_vector_dist.u_gate_lbs``      listed: the flop loads 0 at the first edge of
                           ``.enable_local`` never reset (all)                    a reset, and that edge changes nothing
both                23     ``clock_gate.sv:9``, test enable of                    listed: as 0, for channel 0 of ``u_part1``
                           ``u_part1.g_channel[0].u_clock_gate`` stuck at 1 (all)
both                101    ``mbist_ctrl.sv:216``, ``quiet == 3`` in LAST_WAIT     killed: a BIST run ends three cycles sooner,
                           stuck at 1 (control)                                   which the ``bist`` run's length check now
                                                                                  catches (last section)
both                106    ``merge_unit.sv:85``, ``edge_start`` stuck at 0 for    listed: the top never starts a run while a
                           ``u_part1.u_channel1``'s ``tail_enable`` (control)     tail is pending; proved equivalent by the
                                                                                  sign-off command in ``mut_top_final``
=================== ====== ====================================================== ==============================================

None of the six mutated modules is equal to the original at its own ports, so no
equivalence of a module can stand in for a test:

* ``channel`` (0) drives ``busy`` high in an idle cycle after reset.
* ``bist_collar`` (14) keeps ``fail`` low after a compare that mismatches.
* ``root_gate`` (19) holds ``enable_local`` high from a reset edge between clock edges to
  the next clock edge, and lets that edge through its gate.
* ``clock_gate`` (23) passes the clock with its enable low.
* ``mbist_ctrl`` (101) raises ``bist_last`` three cycles early.
* ``merge_unit`` (106) keeps the enable tail when ``edge_start`` and ``edge_active`` are
  high together.

The partition is not equal either. Its bench can raise ``cyc_start`` in mid-traffic and
``bist_check`` with no read before it, which the top never does. Only at the top does an
equivalence make sense. The checker was tried there for 106 (see below) and gave no answer.

Why each survivor stands
------------------------

**Channel gate held open (0, 23).** Both mutants keep one channel's clock running, 0
from the first edge after reset and 23 at all times. The channel's gate enable already covers every cycle in
which its inputs carry a start, an active slot, a valid vector, a timing-set access or
BIST, and the cycle after each SRAM read. With the gate closed, every flag in the pipeline is
low, the merge and output registers hold idle masks, and the take masks decode to zero.
A running clock loads the same flags and idle masks again. It also loads new phase, code
and slice fields, which no cycle reads without a valid flag. ``timing_set`` reloads the
SRAM's output register, which changes only on an enabled read. That read is always
followed by an open edge, so the value stays the one that the closed gate holds. The
SRAM sees extra clock edges with its memory enables low, which the kit model ignores.
With ``scan_en`` high in test mode every gate is open anyway, so the mutants differ only
where the gate would be shut. The rule for the output registers (they hold the idle masks
while their clock is stopped, "Gating" in the specification) holds in the mutants too.

**Fail flag stuck at 0 (14).** The fail flag of SRAM 3 (channel 1 of ``u_part0``) can
only rise on a compare that mismatches. Every March starts with ``bist_clear`` and a
write of the whole array before its first read. The March is the only source of
``bist_check``, and the functional ports are locked out while it runs. A core reset in
mid-March blocks the memory enables in the quiesce cycle, and the partition's own reset
clears the compare pipeline before a blocked read's compare reaches the collar. With
fault-free SRAM models the flag therefore never rises. The bench cannot plant a faulty
cell, because the sign-off's bench does not reach inside the design. The fail path is
tested by the own BIST check on the final netlists (``make check-bist``), which plants a
stuck cell in each SRAM in turn and expects the fail on that SRAM alone (integration
notes, "Memory BIST").

**Loop-buffer gate enable without reset (19).** Without its clear, the flop beside the
loop-buffer root gate loads ``lbs_enable`` at the next clock edge. That register is
cleared by the same reset, so the flop reads 0 after the first edge of any reset. In
functional mode the reset synchronizer asserts only just after an edge, and its release
takes three more, so the flop is always clear before the reset ends. In test mode the
pin acts at once, so a reset that starts and ends between two edges leaves the flop
high. The gate then passes one more edge, but every register on ``clk_lbs`` loads its
reset value at that edge, and the loop-buffer SRAMs see it with their enables low. In
four states too the flag is known once one clock edge has passed in the reset, and in
functional mode the release alone takes three.

**Quiet count before the done pulse (101).** The stuck compare ends LAST_WAIT after one
cycle instead of four, so ``bist_last`` and the rest of the exit come three core cycles
sooner. ``bist_last`` still takes the same path as the compares, so it reaches every
collar after the last compare of the March, and every done and fail flag ends as
before. The running bit, the lockout and the done flags keep their order, and the run is
simply three cycles shorter. The specification gives a run as "about 10 operations for
each of the 256 addresses" ("Memory BIST" in the specification), so a bench case cannot
expect one length over the other. An abort in the last three cycles of LAST_WAIT would
set the done flags in the mutant and leave them low in the design. The abort reaches
the core through the TAP's synchronizers, though, and the bench cannot place it to a
core cycle.

**edge_start held low for the enable tail (106).** The mutant keeps the pending enable
tail at a start only when ``edge_active`` is high in that cycle and in the one before.
At the top a run starts only from IDLE, after a full drain (the interface page says so
under "Partition ``fmt_part``"). PREP then raises ``cyc_active`` and sends the start cycle
four cycles later (the sequencer's states in the specification), and the start reaches
the partitions through two registers more than ``cyc_active``. No vector is issued
until RUN, so the active cycles before the start merge idle tails into an idle
register, and the tail that the mutant keeps is zero. The partition bench kills this
kind of mutant with starts in mid-traffic, which the top cannot make.

Simulation beside the unmutated top
-----------------------------------

We built the bench in Verilator against the sign-off's mutated netlist, as the mutants
check does, with a scratch monitor that prints every output port of ``fmt_top``
whenever one changes. The monitor was not kept. Each of the twelve runs went at 6.4 ns
from all-zeros, all-ones and random start values, once with no mutant and once with
each survivor, and every trace was compared with the unmutated one:

* All 252 runs end with BENCH PASS.
* 0, 14, 19, 23 and 101 give port traces equal to the unmutated design's in every run.
* 106 differs only from 9.6 to 67 ns after an all-ones start, before the bench first
  asserts its resets, where the bench judges nothing.

Three more scratch sequences, run with ``+keep_going`` so that only the ports were
compared, aimed at each reason above:

1. A STOP in mid-run with six START writes during the drain, a START right after it, an
   AXI reset in mid-run with a START as the first write after its release, and a core
   reset in mid-run with a START two cycles after its release (106).
2. In test mode, ``vec_valid`` held until ``vec_ready`` rose (loop-buffer gate open),
   clk_core then held low, ``rst_core_n`` pulsed for 5 ns inside the hold and the clock
   released (19). Then ``scan_en`` was held high for 30 cycles and both resets were
   pulsed before test mode was cleared (0, 23).
3. A BIST start with ``vec_valid`` raised 40 cycles after the TEST_CTRL scan, to time
   the end of the lockout (101).

Only 101 parted from the design, and only in the third sequence::

  probe: vec_ready 2590 cycles after the BIST start scan ended      (no mutant, 0, 14, 19, 23, 106)
  probe: vec_ready 2587 cycles after the BIST start scan ended      (101)

Equivalence at the top for 106
------------------------------

We synthesized a copy of the grade's RTL in which only ``u_part1``'s channel 1 has the
mutated merge unit (renamed copies of ``fmt_part``, ``channel`` and ``merge_unit``). We
then ran the equivalence checker against the unmutated RTL with free registers, both
designs compared after a reset of all three pins for eight cycles. Scan was held off,
clock gates were read as enables and the clock rule was off, on four threads with an
1800 s budget. The scratch copy and the jobs were not kept.

=============================================== ========= ==============================================
design                                          cells     outcome
=============================================== ========= ==============================================
whole top, partitions flat                      69,500    no answer after 1,312 s: no relation between the
                                                          registers found, and no run that parts them
top with ``u_part1`` alone in RTL, the other     20,216    no answer after 1,267 s, the same way
three partitions as boxes on both sides
=============================================== ========= ==============================================

The proof needs the sequencer's drain and PREP cycles, not a pairing of registers, which
is what the checker searches for. The sign-off command's own proof, which has a fixed
CPU budget, took 106 in one of four runs of the mutants check. In ``mut_top_final`` it
proved 106 and drew mutant 111 in its place (``loop_buffer.sv:44``, ``quiesce_n``
inverted in the high SRAM's enable), which ``test_mode_reset`` caught. In release 2.0's
run and in both runs of ``fmt_top_2g5_eco`` it did not finish, so a release run can
still list 106 as a survivor.

Sign-off runs
-------------

The last two runs are ``signoff run CONFIG -j 4 --only bench,mutants`` on this branch,
with the bench as released for the grade.

=================================== ========================= ========================= ========================
figure                              release 2.0, fmt_top_2g5  ``mut_top_final``         ``mut_top_eco_final``
                                                              (fmt_top_2g5)             (fmt_top_2g5_eco)
=================================== ========================= ========================= ========================
mutants, all                        26 of 30 (86.7%)          26 of 30 (86.7%)          26 of 30 (86.7%)
mutants, control                    18 of 20 (90%)            19 of 20 (95%)            18 of 20 (90%)
proved equivalent                   9, 107                    9, 106, 107               9, 107
survivors                           0, 14, 19, 23, 101, 106   0, 14, 19, 23, 101        0, 14, 19, 23, 101, 106
bench runs in the simulator         --                        10.31 s                   11.29 s
check time, bench / mutants         --                        96 s / 691 s              104 s / 641 s
=================================== ========================= ========================= ========================

From ``mut_top_final``::

  PASS  bench        16 of 16 items passed, 96 s
  PASS  mutants      2 of 2 items passed, 691 s
  all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
  control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Not checked
-----------

Nothing here was run on a netlist. The port traces are evidence from simulation, not a
proof, and they cover the bench's twelve runs and the three sequences above. A test of
101 needs the length of a BIST run in core cycles stated in the interface page (for
example from the core seeing the start bit to the end of the lockout). No equivalence
was tried for 0, 14, 19 and 23. Their mutants tick an SRAM's clock pin that the design
leaves still (0, 19, 23), or need the SRAM's read data as a free input (14), and an
equivalence that compares the SRAMs at their pins cannot pass there.

Mutant 101 killed by the BIST length check
------------------------------------------

The interface page now gives the length of a BIST run ("BIST run"). From the rising tck
edge that loads the start bit, ``vec_ready`` is high again at the 2590th clk_core edge
when ``vec_valid`` is held high, or the 2591st when the start synchronizer takes the bit
one edge late. The 2590 edges are the synchronizer (2), the accept (1), the BIST gate's
wake (3), the entry with its quiet cycles and set-up (9), March C- at 10 operations for
each of the 256 addresses (2560), the quiet cycles before the done pulse and the exit
(13), and the run flag and the ``vec_ready`` register (2). This is the 2590 that the
scratch probe above measured.

The bench's ``bist`` run now checks it on its whole March (``grade/bench-2.1.patch``). It
holds ``vec_valid`` high from the lockout check on, counts core cycles from the start
bit's Update-DR to the first cycle with ``vec_ready`` high, and fails outside 2590 to
2591. The word is withdrawn at the next falling edge, so it is never taken, and the run
list is unchanged. Mutant 101 ends LAST_WAIT three cycles early, and the check catches
it. The run below is ``signoff run signoff/fmt_top_2g5.toml -j 3 --only mutants`` on this
branch, in ``mut_base``::

  BIST run: vec_ready high 2587 core cycles after the start bit's update
  ERROR at cycle 9170 (58684800): BIST run: vec_ready high 2587 core cycles after the start bit's update, expected 2590 or 2591
  101,control,caught,test=bist,"...mbist_ctrl.sv:216: 'quiet == 3'(QUIET_CYCLES - 1)' stuck at 1, in the logic of u_mbist_ctrl.bist_last"
  all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

=================================== ========================= ========================= =========================
figure                              release 2.0, fmt_top_2g5  ``mut_top_final``         ``mut_base`` (this
                                                                                        check)
=================================== ========================= ========================= =========================
mutants, all                        26 of 30 (86.7%)          26 of 30 (86.7%)          26 of 30 (86.7%)
mutants, control                    18 of 20 (90%)            19 of 20 (95%)            19 of 20 (95%)
proved equivalent                   9, 107                    9, 106, 107               9, 107
survivors                           0, 14, 19, 23, 101, 106   0, 14, 19, 23, 101        0, 14, 19, 23, 106
mutant 101                          survived                  survived                  caught by ``bist``
check time, mutants                 --                        691 s                     727 s
=================================== ========================= ========================= =========================

The sign-off bench check passes on both copies with the new check, in ``bench_base`` and
``bench_eco`` (``--only design,bench``). The ``bist`` run reports 2590 cycles in both.

====================================== ====================== ======================
figure                                 ``fmt_top_2g5``        ``fmt_top_2g5_eco``
====================================== ====================== ======================
bench runs                             12 of 12 BENCH PASS    12 of 12 BENCH PASS
bench runs in the simulator            12.08 s                8.70 s
check time, bench                      121 s                  116 s
====================================== ====================== ======================

The run ``bist`` of the grade's copy also passed seeds 1 to 100 at 6.4 ns and seed 1 at
7.272 ns in Verilator, each with 2590 cycles. A copy with the mutation written into the
RTL by hand fails the same way as the sign-off's mutant (2587 cycles).

The control draw's figure stays at 95%, because the sign-off's proof did not finish on
106 this time, and 106 is the one survivor of that draw. The mutants check was not run on
``fmt_top_2g5_eco`` with the new bench, and no run was made on a netlist. At 6.4 ns the
bench's tck and clk_core edges never coincide, so the RTL always gives 2590 and the upper
end of the tolerance (2591) is not exercised.
