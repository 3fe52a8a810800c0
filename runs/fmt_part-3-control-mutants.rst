Partition: control mutants
==========================

At commit f8eb2d4 the testbench caught 12 of the partition's 20 control mutants, against a
bar of 14. The run ``signoff run signoff/fmt_part.toml --only mutants`` (output
``bench-mutants-0``) listed eight survivors::

  fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
  note: survivor 91 (control): rtl/part/channel.sv:88: u_channel1.read_active is never reset
  note: survivor 92 (control): rtl/part/channel.sv:88: u_channel0.set_start is never reset
  note: survivor 93 (control): rtl/part/merge_unit.sv:85: u_channel1.u_edge_unit.edge_start stuck at 0 ... tail_enable
  note: survivor 94 (control): rtl/part/fmt_part.sv:180: 'cyc_active[ch] || cycle_active[ch]' stuck at 1 ... gate_enable
  note: survivor 99 (control): rtl/part/fmt_part.sv:166: g_channel[0].u_clock_gate.test_enable stuck at 0
  note: survivor 100 (control): rtl/part/merge_unit.sv:85: ... edge_start stuck at 0 ... tail_enable_code
  note: survivor 104 (control): rtl/part/channel.sv:237: u_channel1.u_merge_unit.merge_active stuck at 1 ... busy
  note: survivor 105 (control): rtl/part/merge_unit.sv:85: ... edge_start stuck at 0 ... tail_drive

START clear of the merge tails (93, 100, 105)
---------------------------------------------

The top's sequencer takes a START only when it is idle, which is 32 cycles after the last
vector of a run. Its channel enables fall five cycles after that vector, and a channel
whose ``cyc_active`` is low keeps idle levels in its merge register. Every tail is
therefore idle when a start reaches the merge unit, and no sequence at the top's ports
can tell the clear from its absence. The partition's interface does not forbid a start
with tails pending, so we gave the partition a bench of its own, ``fmt_part_tb``, which
drives its ports from the interface page and checks every ``ser_``, ``status_``,
``tsm_`` and ``bist_`` output in every cycle against the reference model. The model gained
a partition view that takes one cycle of the ``cyc_`` ports at a time.

Its ``restart`` run sends a start one to four cycles after vectors whose edges reach three
cycles on (with and without a vector in the start cycle), one whose old drive-off, data
return and strobe close fall in the first slice of the start cycle with verniers of their
own, a start during the drain and one before the first vector, a disabled channel beside
an enabled one, a core reset just after a start with the sticky bits set followed by a
start in the first cycle after the reset, and 60 random runs that restart with their tails
pending. Its ``workload`` run is full load at the ports: both channels, a new vector and
set every cycle, six edges in surround by complement. Both first ran as an
``[[extra_bench]]`` of the partition's sign-off. The first directed case catches all three
mutants, for example 100::

  cycle 409 channel 1
      expected drive 0000 enable 0000 strobe 0000 verniers drive 0/0 enable 0/0 strobe 0/0
      got      drive 0000 enable 0000 strobe 0000 verniers drive 0/0 enable 0/1 strobe 0/0

The same case also catches the lost reset of ``status_conflict`` (13), the one survivor
of the other draw. The interface page now says that a start acts at its own cycle of the
ports, and how far the status bits may move around it.

Channel clock gates (94, 104, 99)
---------------------------------

Mutants 94 and 104 keep a channel clock running, and 99 keeps channel 0's gate from
following the test enable. A channel gate closes only after its output stage has taken
the idle masks. Every register that it then stops either holds an idle value or is
written again before anything reads it, and the capture register of the timing-set SRAM is
loaded on the edge after every read, which the enable covers. A running clock therefore
changes no output. The only difference we found is in the BIST collar. After a core reset
the capture register of a stopped channel holds zero while the SRAM still drives its last
read word, and a compare without a BIST read before it sees the difference. The March
engine raises ``bist_check`` only with ``bist_ren``, and the interface defines the check
as a compare of the word that the same command read, so no legal sequence reaches it.
Mutant 99 shows only with ``scan_en`` high in test mode, which the sign-off holds low
through ``[[inserted]]``. A bench run must not raise it either, because on the netlists it
would shift the stitched chains. The scan shift simulation covers that gate pin on the
netlist.

Lost resets of pipeline flags (91, 92)
--------------------------------------

A core reset clears everything in the channel but the mutated flag, and it leaves the data
mask at zero. A ``read_active`` or ``set_start`` left high sends one spurious active or
start cycle down the pipeline ahead of any new vector, and that cycle merges idle tails
into an idle register, so every output equals the reset one. Resets in mid-traffic while
the flags are set (``reset_core`` at the top, the reset in ``restart``), from all-zeros
and all-ones starts, catch neither.

How the five survivors were judged
----------------------------------

We ran the sign-off's mutated partition netlist beside the unmutated one on the same
inputs at the partition's ports and compared every output in every cycle. Three sets of
inputs were tried, each with four seeds and all-zeros and all-ones starts:

1. Sequences as the top makes them (runs with drains, timing-set accesses, Marches, core
   resets in mid-traffic, test mode and ``scan_en`` toggling): no difference in about
   190,000 cycles a seed, for any of the five.
2. Unconstrained inputs: all five differ within 130,000 cycles, each time first on
   ``bist_fail``, from a compare with no read before it.
3. The inputs of 2 with ``bist_check`` only beside a BIST read and ``tsm_req`` only as the
   interface allows, the ``cyc_`` ports still unconstrained (starts at any time,
   ``cyc_active`` toggling, resets, test mode): no difference in about 180,000 cycles a
   seed.

That is evidence by simulation, not a proof. The sign-off's own proof did not finish for
these five.

Directed cases at the top
-------------------------

The ``bist`` run now writes START at each of 12 core-cycle offsets around the update of
the BIST start bit, at four phases of tck, with the AXI master's timing held steady.
Every attempt must end with exactly one of the two refused. A probe placed inside the
design for one run only, and not kept, showed 5 of the 48 attempts meeting in the same
core cycle at seed 1 (design review case S4), each refusing BIST and running the
pattern. The ``control`` run starts a pattern while stream words are being taken. The
sequencer waits two cycles for the loop-buffer write, and the words after the START
complete their triple once the run has stopped. The ``reset_axi`` run now checks that its
AXI reset just after START lands before the first vector.

Two cases cannot be made at the top's ports. A START cannot meet a timing-set access,
because the TSM_COMMAND response is held until the access ends and the slave takes one
transaction at a time. An access that an AXI reset leaves running lasts about 11 cycles,
while the reset, its release and a new write take at least 12 before a START reaches the
core (about 35 with the bench's master). A STOP written to CONTROL
reaches the core at least ten cycles after its START, and the first vector issues within
nine, so only the AXI reset stops a run before its first vector.

The partition bench as the main bench
-------------------------------------

An ``[[extra_bench]]`` does not count at a release, so at a release the partition stood at
12 of 20 with the top bench alone. ``designs/fmt_part.json`` now names ``fmt_part_tb`` as
the partition's bench, with no instance, and the top bench stays with ``fmt_top`` only.
The top bench cannot stay as an extra bench of the partition either, since an extra
bench must hold the same top as its ``dut``. To carry what the top bench had caught at
``u_part0``, the partition bench gained four runs, each checking every ``ser_``,
``status_``, ``tsm_`` and ``bist_`` output in every cycle after reset:

``bist``
   March C- through the ``bist_`` ports with the mode and enables as the top gives them,
   and ``bist_fail`` and ``bist_done`` checked against a model of both collars. Words
   written through ``tsm_`` and read back in BIST fail on their own SRAM alone, an aborted
   March and one without reads leave done low, and a core reset cuts a March.
``reset``
   Core resets in mid-traffic, just after a start, in each stage of a timing-set access
   and in mid-March, each followed in its first cycle by a start, a vector or an access.
``enables``
   Each channel's ``cyc_active`` falls and rises in mid-traffic, with starts at random and
   test mode set with shift off.
``verniers``
   Two transitions of one direction in one core cycle on every mask, the first at each
   slice from 0 to 13 with vernier 0, which must send the later code and no conflict.

The workload run prints ``workload_start_ns``, ``workload_end_ns`` and ``mvectors_per_s``
as the top's does, over 512 vectors at one a cycle on both channels (137.51 Mvectors/s).
``scan_out`` is left unchecked, because the routed netlist drives it from the stitched
chains. The first gatesim run failed on exactly that::

  fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
  ERROR at cycle 215 (1556208): scan_out 01 in the RTL

Of the 15 control mutants caught, the sign-off names ``verniers`` as the catching run for ten,
``reset`` for two, ``enables`` for two (100 and 105, START clear) and ``workload`` for one.
Over all modules, the two survivors of the first try (3 and 30, an enable vernier code
stuck in the conflict test) fell to ``verniers``, and the BIST address fault (7) to
``bist``.

The five survivors are the same as before, and the new runs do not reach them. With
``cyc_active`` dropped in mid-run, a channel gate still closes only once every flag of
the channel is low, and the registers that it then stops hold what a running clock
would write again, apart from the capture register and fields that no valid cycle reads.
Test mode alone changes nothing, since the gates' test enable also needs ``scan_en``,
which the bench must not raise because on the netlists it shifts the chains. Even with
it raised, the clock of channel 0 would only run freely, as for 94 and 104. A stale
``read_active`` or ``set_start`` after reset still merges idle tails into an idle
register, as described above.

Results
-------

======================================== ================= ================= =================
figure                                   f8eb2d4           2ce4d7f           partition bench
======================================== ================= ================= =================
partition control mutants, all benches   12 of 20 (60%)    15 of 20 (75%)    15 of 20 (75%)
partition control, counted at a release  12 of 20          12 of 20          15 of 20
partition mutants, all                   29 of 30          30 of 30          30 of 30
partition coverage, lines and branches   100%, 100%        100%, 100%        100%, 100%
partition gatesim, runs on two netlists  20 of 20          20 of 20          12 of 12
partition bench runs in the simulator    --                0.1 s             0.24 s
top control mutants                      17 of 20          17 of 20          17 of 20
top mutants, all                         26 of 30          26 of 30          25 of 30
top coverage, lines                      98.83%            99.10%            99.10%
top coverage, branches                   97.87%            98.72%            98.71%
======================================== ================= ================= =================

The first column is ``bench-mutants-0`` and ``bench-top-0`` (``--only bench,coverage,mutants``)
at f8eb2d4, the second ``bench-mutants-3`` and ``bench-top-2`` at 2ce4d7f, where the
partition's figures came from the top bench at ``u_part0`` and the partition bench as an
extra bench. The last column is ``bench2-3`` (``--only design,bench,coverage,mutants``),
``bench2-gatesim`` and ``bench2-top``, with the partition bench alone at the partition.
Its six runs take 0.24 s in the simulator (the sign-off's ``rtl_simulation_s``). Gatesim
runs each of the six runs on the synthesized and the routed netlist, from three random
starts and from all ones.

Still open
----------

The five survivors stand, and the pending row of the partition's control mutants is
removed, since 15 of 20 meets the bar of 14. The partition's power is now that of its
own workload run, over the window that it prints; neither the power nor the IR check
was run again with it.

The top now catches 25 of its 30 mutants over all modules, against 26. Its bench and
model are unchanged here, but the reset synchronizer's test bypass on kit muxes
(3c802fc) moved the draw. The new mutant 20 holds the test input of the AXI reset's
quiesce mux at 0, which shows only in test mode, and the top bench has no AXI traffic
in test mode. The top's mutants check fails at this commit for that reason, and no
pending row covers it.
