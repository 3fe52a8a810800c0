Release 2.1: survivors of the 2.5 Gb/s partition's mutant check
================================================================

Configuration ``fmt_part_2g5`` simulates the grade's copy (release 1.2's RTL and model
with the grade's bench patch) at 6.4 ns. Its mutant check in release 2.0's release run
and again now caught all 30 mutants over all modules (two more proved equivalent by the
sign-off) and 15 of the 20 in control logic. The draw is the same, and so are the five
control survivors::

  note: survivor 91 (control): .../2g5/src/rtl/part/channel.sv:88: u_channel1.read_active is never reset
  note: survivor 92 (control): .../2g5/src/rtl/part/channel.sv:88: u_channel0.set_start is never reset
  note: survivor 94 (control): .../2g5/src/rtl/part/fmt_part.sv:180: 'cyc_active[ch] || cycle_active[ch]' stuck at 1 ... gate_enable
  note: survivor 99 (control): .../2g5/src/rtl/part/fmt_part.sv:166: g_channel[0].u_clock_gate.test_enable stuck at 0
  note: survivor 104 (control): .../2g5/src/rtl/part/channel.sv:237: u_channel1.u_merge_unit.merge_active stuck at 1 ... busy

They are the five that survived at the released partition, which "Partition: control
mutants" (section "How the five survivors were judged") judged by simulation alone. This
time each one was compared with the RTL by the equivalence checker, and we traced the one
port sequence that shows them. No test was added, because that sequence is not one the
specification defines, so the partition bench is unchanged.

What the survivors change
-------------------------

Mutant 94 holds channel 0's gate enable high, and 104 holds channel 1's ``busy`` high,
which does the same to channel 1's gate. The unmutated gate closes right after the edge on
which the output stage takes the idle masks. Every register that it then stops either
holds a value that a running clock would write again, or holds a field that only a valid
cycle reads, and that cycle's own edges load it first. The exception is ``timing_set``,
the capture register of the timing-set SRAM, which takes the SRAM's output on every
channel edge. After a core reset it holds zero, while the SRAM still drives the last word
read before the reset. With the gate held open it takes that word at once.

Mutant 99 is named after channel 0's gate, but the stuck net is the shared test enable,
and in the sign-off's mutated netlist it drives the test pin of both channel gates. It
changes nothing while ``scan_en`` is low. With ``scan_en`` high in test mode the unmutated
gates run every channel clock, and the mutant's gates follow their enables alone.

Mutants 91 and 92 lose the reset of a pipeline flag, ``read_active`` in channel 1 and
``set_start`` in channel 0. The flag keeps the value it had when the reset came. If that
was high, the flag opens its channel's gate after the release and sends one active cycle
without a vector, or one start, down the pipeline ahead of any new vector. The reset has
already cleared every tail, so that cycle merges idle tails into an idle register, and
every ``ser_`` and ``status_`` output stays as in the unmutated design. What remains is
the gate opening for a few edges, as for 94.

The one sequence that shows them
--------------------------------

A scratch copy of the partition bench with one extra run, not kept, was built in Verilator
with the sign-off's mutated netlist and its all-ones start, as the mutant runs are. The
run writes a non-zero set to both channels and reads each back, then resets the core. With
nothing else on the ports it then raises ``bist_check`` for one cycle, with
``bist_expect`` at 0 and no BIST read, and prints ``bist_fail`` four cycles later. In the
second case three cycles with ``scan_mode`` and ``scan_en`` high come between the reset
and the compare, and there the running clocks load the SRAM words in the unmutated design
too, so only 99 keeps zero. In the third case both channels are active and a start has
reached the set stage when the reset comes.

========================================== ====== ==== ==== ==== ==== ====
``bist_fail`` (channels 1, 0)              none   91   92   94   99   104
========================================== ====== ==== ==== ==== ==== ====
reset while idle                           00     00   00   01   00   10
reset while idle, then three shift cycles  11     11   11   11   00   11
reset two cycles after a start             00     10   01   01   00   10
========================================== ====== ==== ==== ==== ==== ====

Every survivor shows at a port only through a compare without a read after a core
reset. The interface ("Northwich-FMT interface", section "Partition fmt_part") defines
``bist_check`` as a compare of the data that the same command read. The top's March
engine raises ``bist_check`` only together with ``bist_ren``, and the bench's collar
model counts such a compare as a bench error. A test built on it would check behaviour
that the specification leaves open. For 99 a bench run also must not raise ``scan_en``,
because on the netlists that the sign-off runs the bench on, shift moves the stitched
chains.

Equivalence with the RTL
------------------------

``make grade-mutant-equiv`` synthesizes each survivor from the mutated design of the
sign-off run ``build/signoff/mut_part`` and compares it with the partition's RTL in the
grade's copy from a core reset, with ``scan_en`` held low and, for 99, also left free.
The SRAMs are compared at their pins. The verdict lines stand in "Tools", section
"Equivalence".

============== =============================== ===============================
design         ``scan_en`` held low            ``scan_en`` free
============== =============================== ===============================
no mutant on   equal                           --
91             unequal, channel 1 SRAM clock   --
92             unequal, channel 0 SRAM clock   --
94             unequal, channel 0 SRAM clock   --
99             equal                           unequal, channel 0 SRAM clock
104            unequal, channel 1 SRAM clock   --
============== =============================== ===============================

Each difference is first seen at the SRAM's clock pin (``A_CLK``), which pulses while the
unmutated gate is closed and the SRAM's enables are low. Mutant 99 is therefore an
equivalent mutant in functional mode, which is also where the sign-off holds ``scan_en``
(``[[inserted]]``). Because the check compares the SRAM's pins and cannot assume that
every compare follows a read, it cannot prove the other four equal, and they are listed
with their reasons.

Outcome
-------

==== ============================================================ ===============================================================
no.  place and change                                             outcome
==== ============================================================ ===============================================================
91   ``channel.sv:88``, ``u_channel1.read_active`` never reset    listed: the stale flag sends one empty active cycle through idle
                                                                  tails, and shows only through a BIST compare without a read;
                                                                  unequal as a module at channel 1's SRAM clock
92   ``channel.sv:88``, ``u_channel0.set_start`` never reset      listed: the stale start clears tails that the reset has already
                                                                  cleared, and shows only as 91 does; unequal at channel 0's
                                                                  SRAM clock
94   ``fmt_part.sv:180``, ``cyc_active[ch] || cycle_active[ch]``  listed: channel 0's gate enable held high; the extra edges load
     stuck at 1 in channel 0's gate enable                        idle values, and ``timing_set`` shows only as for 91; unequal
                                                                  at channel 0's SRAM clock
99   ``fmt_part.sv:166``, test enable of the channel gates stuck  proved equivalent with ``scan_en`` low by ``make
     at 0                                                         grade-mutant-equiv``; with ``scan_en`` high it shows only as
                                                                  for 91
104  ``channel.sv:237``, ``u_channel1.u_merge_unit.merge_active`` listed: channel 1's gate enable held high, as 94
     stuck at 1 in ``u_channel1.busy``
==== ============================================================ ===============================================================

Runs
----

================================ ============================ ============================
figure                           release 2.0's release run    ``build/signoff/mut_part``
================================ ============================ ============================
mutants, all modules             30 of 30 (100%)              30 of 30 (100%)
mutants, control                 15 of 20 (75%)               15 of 20 (75%)
survivors                        91, 92, 94, 99, 104          91, 92, 94, 99, 104
================================ ============================ ============================

The second column is ``signoff run signoff/fmt_part_2g5.toml -j 3 --only bench,mutants
--out build/signoff/mut_part`` at dbe54ab, which took 1 min 59 s (bench 33 s, mutants
117 s, with the six bench runs at 0.5 s in the simulator). The bars are 85% and 70%, and
both checks pass. The seven equivalence jobs took 2 min 23 s on three threads.

Not checked
-----------

The simulation of the mutated netlist beside the unmutated one that judged these five at
the released partition was not repeated at 6.4 ns. No bounded proof was run under the port
rules (``bist_check`` only with a read, ``tsm_req`` only while idle), so the claim that no
allowed sequence shows 91, 92, 94 and 104 rests on the reasoning above and on that
earlier simulation. Gatesim was not rerun, since the bench is unchanged.
