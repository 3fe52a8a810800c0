Northwich-FMT specification
===========================

Northwich-FMT is the eight-channel edge formatter of the pin-electronics ASIC, built in
IHP SG13G2 with a 137.5 MHz core clock (7.272 ns). In every core cycle it can start a
tester cycle on all eight channels. Each channel looks up a timing set, places six edges
with a resolution of one slice (a sixteenth of a core cycle, 454.5 ps), and sends drive,
enable and strobe masks of 16 slices per core cycle, with vernier codes, to the
serializers that abut the block. That is 137.5 Mvectors/s and 2.2 Gb/s per mask.
Release 2.0 is a faster grade of the same design, with the core clock at 156.25 MHz and
2.5 Gb/s per mask. Release 2.1 gives that grade spare cells at both levels and a first
metal-only fix of its top, which makes an AXI reset clear STICKY. The 2.2 Gb/s grade
stays at release 1.2. This page gives the 2.2 Gb/s grade's figures, and its last
section, "2.5 Gb/s grade", says what changes.

The design is a top level (``fmt_top``) with four identical hardened partitions
(``fmt_part``, instances ``u_part0`` to ``u_part3``) of two channels each, and ten SRAMs.
Every port and register of both levels is listed in the interface page
(``doc/interface.rst``).

A tester cycle is the usual fixed period inside which the tester forces inputs, places
pulses and measures outputs at set times. Drive data without a return is a non-return
format, a pulse is a return format, and the strobe is the measure window. This is the
view taken in *Tessent scan ATPG(2) ATPG basic flow*, section "1. timeplate" (its force,
measure and pulse statements).

Data flow
---------

Vectors arrive on a 64-bit valid/ready stream while the pattern is stopped.
``stream_fill`` packs them into 96-bit vectors and writes them into the loop buffer (two
256x48 SRAMs). After START, the sequencer walks the loop buffer and the phase accumulator
decides in which core cycle, and at which slice of it, each tester cycle begins. An
issued vector is read from the loop buffer and passes through a distribution register
placed beside its partition to the partition's ``cyc_`` ports.

Inside a partition each channel reads its timing set from its own 256x64 SRAM. The edge
unit places the six edges in a window that opens with the tester cycle and turns them
into events on three masks. The merge unit lays these events over the pending tails of
earlier vectors, and the output stage registers 16 slices of each mask per core cycle
beside the south pins.

The AXI4-Lite registers run on ``clk_axi`` (half the core clock) and hold control,
period, loop, channel enables, fill address, timing-set access and status. Timing sets
are written and read through ``tsm_bridge`` while the pattern is stopped. ``mbist_ctrl``
tests all ten SRAMs, and ``jtag_tap`` gives test mode and BIST control.

========================= ========= =============================================================
unit                      level     job
========================= ========= =============================================================
``axi_regs``              top       AXI4-Lite slave and register map
``stream_fill``           top       packs stream words into vectors, writes the loop buffer
``loop_buffer``           top       two 256x48 SRAMs, channels 0 to 3 and 4 to 7
``sequencer``             top       run and stop, loop start, end and count, drain
``phase_acc``             top       phase accumulator
``vector_dist``           top       distribution registers, root clock gates and their enables
``tsm_bridge``            top       timing-set reads and writes to the partitions
``mbist_ctrl``            top       March C- on all ten SRAMs through their BIST ports
``jtag_tap``              top       IEEE 1149.1 TAP with test control and BIST status
``clock_reset``           top       AXI clock gate and its divider, reset synchronizers
``channel``               partition timing-set SRAM, ``edge_unit``, ``merge_unit``, ``output_stage``
``bist_collar``           partition compares both SRAMs' read data during BIST
========================= ========= =============================================================

Data formats
------------

Vector
~~~~~~

A vector holds 12 bits for each channel, and channel c uses bits 12c+11 to 12c of the
96-bit vector. The field layout is in the interface page. The two low bits form the drive
code and the next two the expect code.

=========== ============ ==========================================================
code        value        meaning
=========== ============ ==========================================================
drive       0 or 1       no drive (bit 1, drive enable, is low)
drive       2            drive 0
drive       3            drive 1
expect      0 or 1       no compare (bit 3, compare enable, is low)
expect      2            compare, expect 0
expect      3            compare, expect 1
=========== ============ ==========================================================

The loop buffer holds bits 47:0 (channels 0 to 3) in its first SRAM and bits 95:48
(channels 4 to 7) in its second.

Stream packing
~~~~~~~~~~~~~~

Three stream words carry two vectors, low bits first. With words w0, w1 and w2 in the
order taken, the first vector has w0 in its bits 63:0 and w1[31:0] in its bits 95:64.
The second vector has w1[63:32] in its bits 31:0 and w2 in its bits 95:32. For example,
channel 5 of the first vector (bits 71:60) is w0[63:60] in its low four bits and w1[7:0]
above them. Each vector is written to ``FILL_ADDR`` as soon as its last word is taken, so the
first vector of a triple is written after w1 and the second after w2.

Timing set
~~~~~~~~~~

A timing set is one 64-bit word. Edge k (0 to 5) uses bits 10k+9 to 10k, with its coarse
slice in the upper six bits (10k+9 to 10k+4) and its vernier code in the lower four.

===== ============== ============================================
edge  name           bits
===== ============== ============================================
0     drive on       9:0
1     drive off      19:10
2     data           29:20
3     return         39:30
4     strobe open    49:40
5     strobe close   59:50
===== ============== ============================================

Bits 61:60 give the format: 0 NRZ, 1 return to zero (RZ), 2 return to one (RO), 3
surround by complement (SBC). Bit 62 is drive hold (see the enable mask). Bit 63 is
reserved, written as stored and ignored.

Set T1 below is used in the examples of this page. Its edges are drive on at coarse 2
with vernier 5, drive off at 13 with vernier 9, data at 4 with vernier 3, return at 10
with vernier 7, strobe open at 6 with vernier 2 and strobe close at 8 with vernier 12.
With format NRZ the word is ``0x02306229C4336425``, and the other formats change only
the top digit (``0x1...`` RZ, ``0x2...`` RO, ``0x3...`` SBC).

Pipeline and latency
--------------------

Latency
~~~~~~~

A vector issued in core cycle n shows window slices 0 to 15 on the ``ser_`` ports in
core cycle n + 9, on every channel. Issue n puts the loop-buffer address on the SRAM.
The read data are captured at n + 2, distributed at n + 3 (the partition's ``cyc_`` ports),
captured beside the partition pins at n + 4, the timing set is read and captured at
n + 6, edges are placed at n + 7, merged at n + 8 and registered at the outputs at n + 9.

========= ============ ========= ==================================================================
cycle     stage        level     work
========= ============ ========= ==================================================================
n         issue        top       the accumulator decides a start and its phase, and the sequencer's
                                 address register drives the loop-buffer SRAM
n + 1     vector       top       loop-buffer read, data 5.2 to 5.6 ns after the clock
n + 2     vector       top       read data held in registers at the SRAM pins
n + 3     distribute   top       one register stage per partition, placed beside it, drives ``cyc_``
n + 4     input        partition input registers beside the pins, timing-set address on the SRAM
n + 5     set          partition timing-set read
n + 6     set          partition timing set held in registers at the SRAM pins
n + 7     edge         channel   placement, clamp, widening, thermometer masks
n + 8     merge        channel   format, takeover, strobe cut, pending tails, verniers
n + 9     output       channel   output registers beside the south pins
========= ============ ========= ==================================================================

Each SRAM costs two cycles, because its read data arrive late in the cycle after the
clock and go straight into registers at its pins. The start flag and the phase travel
beside the loop-buffer read in plain registers, so they reach ``cyc_valid`` and
``cyc_phase`` together with the vector. Inside the partition a cycle shows on the ``ser_``
ports six cycles after it is on the ``cyc_`` ports.

The requirement allows 10 cycles, and we plan 9. The spare cycle is kept for a second
distribution stage, should the hop to the farthest partition not close. Such a stage
would be added for every partition, because channel deskew is calibrated once and the
latency must stay the same on all channels.

Phase accumulator and sequencer
-------------------------------

Phase accumulator
~~~~~~~~~~~~~~~~~

The accumulator A holds the distance, in slices, from the current core cycle's start to
the next tester-cycle start. START sets A to 0. In each running core cycle, if A < 16 a
vector issues in this cycle at phase p = A and A becomes A + PERIOD - 16. Otherwise A
becomes A - 16. PERIOD is the copy taken at START (16 to 65535).

A never exceeds 15 + 65535 - 16 = 65534, so it is 16 bits wide, and the compare, add and
subtract close in one cycle. Some periods, counted from START in cycle 0:

======== ====================================================== ========================
PERIOD   starts (core cycle at phase)                           vectors per core cycle
======== ====================================================== ========================
16       every cycle at 0                                       1 (137.5 Mvectors/s)
17       cycles 0 to 15 at phases 0 to 15, none in cycle 16,    16/17
         then cycle 17 at 0 again
24       0 at 0, 1 at 8, 3 at 0, 4 at 8, 6 at 0                 2/3
40       0 at 0, 2 at 8, 5 at 0, 7 at 8                         2/5
65535    0 at 0, 4095 at 15, 8191 at 14, 12287 at 13            about 1/4096 (33.6 kvectors/s)
======== ====================================================== ========================

At period 17 the accumulator steps 0, 1, 2 and so on up to 16. It then issues nothing,
subtracts 16 and starts again from 0.

Sequencer
~~~~~~~~~

At START the sequencer loads the loop-buffer address with LOOP_START. Each issued vector
reads the current address, which then steps by one (255 wraps to 0). The vector at
LOOP_END ends a pass: the address returns to LOOP_START, and when LOOP_COUNT passes are
done (LOOP_COUNT non-zero) the run ends after that vector. STOP ends the run, and with b
the first core cycle in which BVALID of the STOP write is high, no vector issues after
cycle b+2. In both cases the pipeline then drains.

A loop may wrap. With LOOP_START 250 and LOOP_END 3, a pass reads 250 to 255 and then
0 to 3, which is ten vectors.

A run passes through the states below. STATUS.RUNNING reads 1 from WAIT_ACCESS to RUN
and STATUS.DRAINING reads 1 in DRAIN.

============ =========================================================================
state        what the sequencer does
============ =========================================================================
IDLE         stopped, watching for START
WAIT_ACCESS  waits for a stream vector write or a timing-set access in flight to end
WAKE         opens the gates of the loop buffer and of the partitions that it needs
PREP         raises ``cyc_active`` for the enabled channels and, four cycles later,
             sends the start cycle
RUN          issues vectors
DRAIN        waits 32 cycles, in which ``cyc_active`` falls first and the gates close
             last
============ =========================================================================

A START is accepted when it arrives in IDLE with the AXI reset released, no BIST running
and test mode not seen by the core. This one accept term moves the state out of IDLE,
loads the run settings (PERIOD, LOOP_START, LOOP_END, LOOP_COUNT and CHANNEL_EN) and
clears STICKY. Because all three hang on the same term, a START that does not start
loads no setting and leaves STICKY alone. A START in IDLE that fails the term for BIST or
test mode is refused and sets ERROR.START_REFUSED, and a START in any other state is
ignored. Since release 1.2 the term (``start_accepted``) also ends the freeze of STICKY
after a core reset, and in release 2.1 of the 2.5 Gb/s grade after an AXI reset as well,
described in "Sticky bits".

The stop request is STOP, the AXI reset or test mode, and the last two hold it for as
long as they last. In WAIT_ACCESS the request returns the sequencer to
IDLE at once, because no gate has been opened yet. In WAKE, PREP and RUN it starts the
drain, and the gates close at its end. DRAIN takes no notice of it and runs its 32
cycles. The last vector of the last pass starts the drain too.

Test mode in the accept term and in the stop request is the behaviour of release 1.1.
Release 1.0.1 left a CONTROL write in test mode unspecified, and its sequencer would
accept a START there and run a pattern with ``clk_axi`` on ``clk_core`` and the reset
synchronizers bypassed. The test mode that the sequencer reads is the core's copy of the
TAP's bit, described in "Modes" below.

Edge placement and masks
------------------------

Every number here uses W for ``MERGE_WINDOW`` (3 in this design). A slice is one
sixteenth of a core cycle (454.5 ps).

Window and placement
~~~~~~~~~~~~~~~~~~~~

A tester cycle that starts in core cycle n at phase p opens a window of 16(W+1)+1 = 65
slices. Window slice 0 is slice 0 of core cycle n, so window slices 16j to 16j+15 lie in
core cycle n+j and window slice 64 is slice 0 of cycle n+W+1. Slice 64 is used only by a
widened close. An edge with coarse slice c is placed at window slice p + c. If p + c is
above 16(W+1)-1 (63), the edge is placed at slice 63 and the clamp bit of the channel is
set. The clamp bit is set for any of the six edges of a vector issued on an active
channel, whether or not the vector's codes use that edge, because it reports stored
contents that are out of range. The widen bit, by contrast, is set only by a pulse that
gives events. A timing set written through the register interface never needs the clamp,
because the write is refused when any coarse slice exceeds 16W (48), and 15 + 48 = 63.

Slice 64 exists for one case. A pulse whose open is placed at slice 63 and whose close
falls in the same slice is widened to close at slice 64. Without that slice the close
would have nowhere to go, and the strobe or driver would stay on into later vectors.

Events
~~~~~~

Each vector gives a list of events for each of its three masks. An event is a window
slice, a level and a vernier code. Placed edges keep their own vernier codes, clamped ones
too.

Let dv be the drive enable, dl the drive level, ce the compare enable and el the expected
level of the channel's field, and pos(k) the placed slice of edge k.

Enable mask:

* dv = 1: rise at pos(0). Unless drive hold is set, fall at the close slice of the pulse
  that opens at pos(0) and closes at pos(1).
* dv = 0: fall at pos(1), so that a held driver is turned off by the next vector that
  does not drive.

Strobe mask:

* ce = 1: rise at pos(4) and fall at the close slice of the pulse from pos(4) to pos(5).
* ce = 0: no events.

Data mask, with value v = dl when dv = 1:

======= ====================================================================================
format  events when dv = 1
======= ====================================================================================
NRZ     v at pos(2)
RZ      v at pos(2), 0 at the close slice of the pulse from pos(2) to pos(3)
RO      v at pos(2), 1 at the close slice of the pulse from pos(2) to pos(3)
SBC     not v at window slice p with vernier 0, v at pos(2), not v at the close slice of the
        pulse from pos(2) to pos(3)
======= ====================================================================================

When dv = 0 and ce = 1, the data mask carries the expected level, whatever the format:
one event, level el, at the earlier of pos(2) and pos(4) with that edge's vernier (pos(2)
if they are equal). When dv = 0 and ce = 0 the data mask has no events. A vector that
drives and compares at once compares against its drive level, and el is not used.

Close slice of a pulse: a pulse that opens at slice a and is meant to close at slice b
closes at b when b > a. When b <= a (a close in the same slice as its open, or before it)
it closes at slice a + 1 with the close edge's vernier, and the widen bit of the channel is
set. A widened close is the only event that can use window slice 64.

Events of one vector on one mask at the same slice: the later one in the lists above wins
(for SBC: data over complement, return over data).

The complement of SBC starts at the tester-cycle start, which lies on a slice boundary,
so it needs no vernier. The return formats follow the pulse placement of the tester's
cycle in *Tessent scan ATPG(2) ATPG basic flow*, section "1. timeplate".

Waveforms
~~~~~~~~~

The tables below show one vector with set T1 at phase 0 on a channel that was idle with
its data mask at 0. Each string lists slices 0 to 15 of core cycle n from left to right,
so the leftmost character is bit 0 of the channel's mask field. As a number,
``0011111111111000`` is 0x1FFC. Rise and fall are the vernier codes sent in that cycle.

================== ======= ==================== ===== =====
vector             format  ser_drive            rise  fall
================== ======= ==================== ===== =====
drive 1            NRZ     ``0000111111111111`` 3     0
drive 0            NRZ     ``0000000000000000`` 0     0
drive 1            RZ      ``0000111111000000`` 3     7
drive 0            RZ      ``0000000000000000`` 0     0
drive 1            RO      ``0000111111111111`` 3     0
drive 0            RO      ``0000000000111111`` 7     0
drive 1            SBC     ``0000111111000000`` 3     7
drive 0            SBC     ``1111000000111111`` 7     3
================== ======= ==================== ===== =====

Every driving row has ``ser_enable`` at ``0011111111111000`` with rise code 5 and fall
code 9, and ``ser_strobe`` at zero. In the SBC drive 0 row the complement rises at slice
0 and the return rises again at slice 10. Only the later rise sends its code (7), and the
rise at slice 0 needs none, so no conflict is flagged.

===================== ==================== ==================== ================
vector                ser_drive            ser_strobe           strobe codes
===================== ==================== ==================== ================
compare, expect 1     ``0000111111111111`` ``0000001100000000`` rise 2, fall 12
compare, expect 0     ``0000000000000000`` ``0000001100000000`` rise 2, fall 12
no drive, no compare  unchanged            ``0000000000000000`` none
===================== ==================== ==================== ================

The compare rows put the expected level at slice 4 (data edge before strobe open) with
the data vernier 3. Their enable mask is zero, and their fall at pos(1) has no effect on
an enable that is already low.

Merge and takeover
~~~~~~~~~~~~~~~~~~

Each mask is a sequence of slice levels over absolute time. For a vector V, let F(V) be
the first slice of its events on that mask. At absolute slice t, the mask's level is set
by the latest vector V, in issue order, with an event on that mask and F(V) <= t: the
level of V's last event at or before t. Where no vector qualifies, the level is the idle
level (enable 0, strobe 0, data the level at the end of the last run, 0 after reset).
So a later vector takes over a mask from its first event on it, the earlier tail stands
before that point, and the final level of a vector holds after its last event.

Strobe cut: where a vector V takes over the data mask at slice F (its data-mask F), an
earlier vector's strobe is forced low at every slice from F onward, whether it is high
at F or opens later, until V's own strobe events (or a later vector's) take over the
strobe mask. The cut bit of the channel is set when this forces low at least one slice
at which the strobe left by the earlier vectors is high, judged when V is merged. It is
set even if a still later vector's strobe then takes that slice over, because the
earlier vector has lost its compare either way. A fall made by a cut has vernier 0. A
strobe therefore never compares against a later vector's expected level.

A START clears every pending tail. Enable and strobe restart at 0 and the data mask at its
idle level.

Drive hold lets a driver stay on through a tester cycle longer than the window. Without
it, the enable of a driving vector must fall at pos(1), which is at most 63 slices after
the window opens, and a tester cycle of 80 slices would leave the pin undriven for its
last part. With bit 62 set the enable has no fall, its final level of 1 holds after the
vector's last event, and the next vector that does not drive turns it off at its own
drive-off edge. A next vector that drives takes over the enable at its drive-on edge, and
an idle channel always shows enable 0.

Example of drive hold at period 80 (five core cycles). Vector A drives 1 with drive on at
coarse 0 and bit 62 set. Vector B, five cycles later, neither drives nor compares, and
its set has drive off at coarse 4 with vernier 6. ``ser_enable`` is ``1111111111111111``
in cycles n to n+4 and ``1111000000000000`` in cycle n+5, with fall code 6.

Example of a strobe cut at period 16, with format NRZ and a set that has data at coarse 2
(vernier 4), strobe open at 10 (vernier 6) and strobe close at 22 (vernier 11). Vector A
compares against 1 in cycle n and vector B against 0 in cycle n+1. B takes over the data
mask at window slice 18 of A, which is slice 2 of cycle n+1, while A's strobe is still
open.

========= ==================== ==================== =======================================
cycle     ser_drive            ser_strobe           strobe codes
========= ==================== ==================== =======================================
n         ``0011111111111111`` ``0000000000111111`` rise 6
n+1       ``1100000000000000`` ``1100000000111111`` fall 0 (the cut), rise 6 (B opens)
n+2       ``0000000000000000`` ``1111110000000000`` fall 11
========= ==================== ==================== =======================================

Without the cut, A's strobe would stay high over slices 2 to 5 of cycle n+1 and judge
the pin against B's expected 0. The cut bit of the channel is set.

Verniers
~~~~~~~~

A transition of a mask is a slice whose level differs from the slice before it (slice 0
of a core cycle is compared with slice 15 of the previous core cycle). Its vernier is the
code of the event that set the level of that slice. In each core cycle each mask sends one
rise code and one fall code:

* The code sent is that of the last rising (falling) transition of that mask in the
  cycle, or 0 when there is none.
* Every earlier transition of the same direction in the cycle is sent on its slice
  boundary, and when one of them has a non-zero vernier, the conflict bit of the channel
  is set.

The full-load workload never sets the conflict bit, because the complement transition at
the cycle start has vernier 0.

The SBC case at period 16 shows why. The set has drive on at coarse 0, drive off at 16,
data at 4 (vernier 3) and return at 12 (vernier 7). Vector A drives 1 in cycle n, B drives
0 in cycle n+1 and A comes again in cycle n+2. Cycle n+1 needs a rise at slice 0, a fall
at slice 4 and a rise at slice 12, with one rise code.

========= ==================== ===== ===== ========================================
cycle     ser_drive            rise  fall  transitions
========= ==================== ===== ===== ========================================
n         ``0000111111110000`` 3     7     rise 4, fall 12
n+1       ``1111000000001111`` 7     3     rise 0 (vernier 0), fall 4, rise 12
n+2       ``0000111111110000`` 3     7     fall 0 (vernier 0), rise 4, fall 12
========= ==================== ===== ===== ========================================

The rise at slice 0 of cycle n+1 has vernier 0, so sending only the code of the rise at
slice 12 loses nothing and no conflict is flagged. The enable stays at 1 in all three
cycles, because each drive-off at coarse 16 meets the next vector's drive-on.

A conflict needs two transitions of one direction in a cycle, with a vernier on the
earlier one. At period 16 in format RZ, let vector A in cycle n have data at coarse 18
(vernier 5) and return at 20 (vernier 9), and vector B in cycle n+1 have data at 8
(vernier 6) and return at 12 (vernier 10). Cycle n+1 then shows ``0011000011110000``.
Rise code 6 and fall code 10 are sent, the rise at slice 2 and the fall at slice 4 fall
on their slice boundaries, and the conflict bit is set.

Window size
~~~~~~~~~~~

``MERGE_WINDOW`` is planned at 3 and may be set to 2 or 4 after trial synthesis. It moves
the area of the merge unit, which holds the pending tails, and the longest reach of an
edge. It does not change throughput.

======= ================ ================== ================================================
W       window slices    largest coarse     note
======= ================ ================== ================================================
2       48 + 1           32                 edges reach 14.5 ns past the cycle start
3       64 + 1           48                 edges reach 21.8 ns
4       80 + 1           63                 16W = 64 does not fit the 6-bit field, so the
                                            write check and the clamp never act
======= ================ ================== ================================================

A timing-set write (TSM_COMMAND WRITE) with any coarse field above 16W is refused with
SLVERR and sets TSM_RANGE. The SRAM is not written. Contents that never passed this check,
such as those left by BIST, can still hold larger values, and the clamp keeps every mask
bounded for them. For example, coarse 63 at phase 15 gives p + c = 78, and the edge is
placed at slice 63 with the clamp bit set.

Example of a widened close in the last slice. At phase 15 a strobe opens and closes at
coarse 48 (verniers 3 and 8). Both edges are placed at slice 63, which is slice 15 of
cycle n+3. The strobe is high in that slice alone (rise code 3) and falls at slice 64,
slice 0 of cycle n+4, with fall code 8. The widen bit is set.

Idle and drain
~~~~~~~~~~~~~~

A channel is idle when it is disabled or the pattern is stopped and drained. An idle
channel shows enable 0, strobe 0, the data mask at the level of the last slice sent, and
every vernier 0. After the last vector of a run the pipeline drains and the channel's last
window (up to slice 64) is sent in full before the outputs go idle.

With W = 3, a last vector issued in cycle n fills the ``ser_`` ports in cycles n+9 to
n+13 (slice 64 is slice 0 of cycle n+13), and the outputs are idle from cycle n+14. A
driver held on by drive hold is turned off there, by the idle level.

Sticky bits
~~~~~~~~~~~

The channel bits:

=========== ==================================================================
bit         set when
=========== ==================================================================
clamp       an edge is placed at slice 63 because p + c was above 63
widen       a pulse closed at or before its open was widened to one slice
conflict    an earlier transition of the same direction in a cycle had a vernier
cut         a strobe was cut by a later vector's data takeover
=========== ==================================================================

The bits are per channel, and every accepted START clears them.

Each partition holds them for its two channels on its ``status_`` ports, which
``cyc_start`` and the core reset clear. The sequencer passes them on through the sticky
mask, which holds the channels enabled in the run. An accepted START and the core reset
clear the mask, and it opens again a few cycles after the new run's start cycle has
cleared the partitions' bits. ``axi_regs`` loads the masked bits into STICKY in every
clk_core cycle with ``axi_phase`` low. STICKY is therefore cleared by an accepted START
and keeps its bits through a refused START.

A core reset clears the partitions' bits and the mask, so ``axi_regs`` freezes STICKY
instead. The freeze flag (``sticky_frozen``, a clk_core register whose asynchronous
reset is the AXI reset) sets at every clk_core edge at which the core reset is low, and
STICKY is not loaded while the flag is set or while the core reset is low. The
sequencer's accept term clears the flag, at the edge at which that START clears the
mask, and what the AXI reset does to it depends on the grade (see below). From a core
reset until the next accepted START, STICKY therefore keeps the last run's bits, after
the reset's release and through any number of refused STARTs. In functional mode this
holds on either ``axi_phase`` alignment and at any cycle offset of the reset, and in
test mode under the condition given below. A START that reaches the core while the core reset is
low cannot end the freeze, because the reset sets the flag with priority over the accept
term. This is the behaviour of release 1.2.

In functional mode the load and the mask's clear cannot race. The core reset's
synchronizer has no asynchronous clear, so its output falls just after a clk_core edge
(edge k+2 in "Resets", called E0 here, with E1 the edge after it). The mask's registers
and the hold on STICKY's load both change after E0, driven from that one net through
ordinary timed clk_core paths. At E0 STICKY therefore still loads the bits as they were
before the reset, if the cycle that E0 ends has ``axi_phase`` low. At E1 and every later
edge of the reset the reset itself holds the load, and after the reset the flag holds
it, because the flag has set at E1.

The end of the freeze meets the mask's clear at one edge. The START pulse is high in a
cycle with ``axi_phase`` low, and the accept term follows it without a register. At the
edge that ends that cycle the flag still holds the load, while the flag and the mask
clear together. The mask stays 0 until the new run's start cycle has cleared the
partitions' bits, so STICKY loads 0 at its next load and reads 0 until the new run sets
bits.

STICKY's view register is an AXI register, so every AXI reset clears it and STICKY reads
0 while the reset lasts. What follows differs between the grades.

In release 1.2, which the 2.2 Gb/s grade keeps (and release 2.0 of the 2.5 Gb/s grade
with it), the AXI reset clears the freeze flag too. STICKY then follows the channels
again as soon as the reset ends. After a core reset these read 0, so STICKY stays 0
until a run sets bits. An AXI reset alone leaves the partitions' bits and the mask as
they are, so STICKY shows the last run's bits again once the reset ends, and a run that
was under way shows its bits through its drain. In the 2.2 Gb/s grade an AXI reset alone
therefore does not clear STICKY. Earlier editions of this section said that it does,
which the RTL of no release before 2.1 does. Release 1.2's bench reads STICKY after no
AXI reset alone. Release 2.1's bench, which the 2.5 Gb/s grade's copies run, reads it
after AXI resets alone in the run ``reset_axi`` and checks each read against the model of
its own copy, so release 1.2's function is simulated there as well.

In release 2.1 of the 2.5 Gb/s grade the AXI reset does clear STICKY. It sets the freeze
flag instead of clearing it, while the view register is cleared as before, so STICKY
reads 0 from the AXI reset until the next accepted START, with or without a core reset.
That START clears the flag at the edge at which it clears the mask, as after a core
reset, and from then on STICKY follows the channels as before. A refused START changes
nothing. A core reset alone keeps the last run's bits until the next accepted START, as
in release 1.2. A run that is under way at an AXI reset alone stops and drains as before
(see "Resets"), and STICKY reads 0 through the drain and after it, until the next
accepted START. The RTL change is the flag's reset value alone (``grade/rtl-2.1.patch``),
and "Release 2.1" under "2.5 Gb/s grade" gives its gate-level form.

In test mode the reset synchronizers are bypassed and the core reset comes straight
from ``rst_core_n``. The mask's clear and the hold on the load then both follow the pin
without a clock, and the flag sets at the first clk_core rising edge at which the pin is
low. STICKY is kept when the pin falls outside the setup and hold window of a clk_core
rising edge and stays low across at least one rising edge, which the two-cycle minimum
in "Resets" ensures. A tester changes its pins away from the clock edge, and so does
the testbench.

Releases 1.0.1 and 1.1 differ in two ways. They hold the load on the flag alone, and
the flag sets one edge after the mask has cleared. When the cycle from E0 to E1 has
``axi_phase`` low, STICKY loads 0 at E1 and the flag then holds that 0, so on one of the
two alignments a plain core reset loses the last run's bits. And any START pulse,
accepted or refused, ends their freeze. A START refused after a core reset (during BIST,
or in test mode in 1.1) then lets STICKY load the cleared channels and read 0.

The other status bits that hold their value:

======================= ======================================================= ==========================
bit                     set when                                                cleared by
======================= ======================================================= ==========================
ERROR.TSM_RANGE         a timing-set write has a coarse field above 16W         writing 1, AXI reset
ERROR.START_REFUSED     START while stopped, in BIST or in test mode            writing 1, AXI reset
ERROR.TSM_REFUSED       a timing-set access while running, draining or in BIST  writing 1, AXI reset
ERROR.TSM_ABORTED       a core reset before or during a timing-set access       writing 1, AXI reset
ERROR.BIST_REFUSED      a BIST start that is refused                            writing 1, AXI reset
BIST fail (per SRAM)    a read in the March differs from the expected bit       the next accepted BIST run,
                                                                                a core reset
BIST done (per SRAM)    the March ended and that SRAM's collar compared         the next accepted BIST run,
                                                                                a core reset
TAP refused (bit 21)    a BIST start that is refused                            the next accepted BIST run,
                                                                                a core reset
======================= ======================================================= ==========================

Memories
--------

All ten SRAMs are single-port kit macros with a BIST port. The wrappers tie A_DLY high
and the bit masks to all ones, and clock A_CLK and A_BIST_CLK from the same gated branch.

=========== ======================================= ================ ====================== ===========
SRAM k      macro                                   size (um)        place                  pins face
=========== ======================================= ================ ====================== ===========
0           RM_IHPSG13_1P_256x48_c2_bm_bist         596.48 x 118.78  top, channels 0 to 3   south (R0)
1           RM_IHPSG13_1P_256x48_c2_bm_bist         596.48 x 118.78  top, channels 4 to 7   south (R0)
2 + 2p      RM_IHPSG13_1P_256x64_c2_bm_bist         784.48 x 118.78  partition p, channel 0 south (R0)
3 + 2p      RM_IHPSG13_1P_256x64_c2_bm_bist         784.48 x 118.78  partition p, channel 1 north (MX)
=========== ======================================= ================ ====================== ===========

The numbering k is the one of the BIST fail and done fields. Every signal pin of these
macros lies on one long edge (the south edge in R0), on Metal2, and the supply pins are
on Metal4. The macros block Metal1 to Metal4 over their whole area.

At the slow corner (1.08 V, 125 C) read data appear 5.2 to 5.6 ns after the clock, and
the 256x48 is the slower (5.26 to 5.57 ns against 5.15 to 5.46 ns, over the Liberty
table's load and slew range). Each SRAM's read data therefore go straight into registers
at its pins, and nothing stands between them. The budget section gives the slack.

The loop-buffer SRAM of channels 4 to 7 is read only when one of them is enabled, and
both are written on every fill. A timing-set SRAM is enabled only for the reads of its
channel's vectors and for timing-set accesses to it. Outside BIST and these accesses,
every SRAM's memory enable is low.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

========== ========= =========================================================================
clock      period    source
========== ========= =========================================================================
clk_core   7.272 ns  port on the west edge
clk_axi    14.544 ns clk_core behind the AXI clock gate in ``clock_reset``, which opens in
                     every second core cycle, generated at the gate's output
tck        50 ns     port, asynchronous to clk_core, drives only the TAP
========== ========= =========================================================================

``clk_axi`` is synchronous to ``clk_core``. The AXI clock gate
(``u_clock_reset.u_axi_clock_gate``) takes its enable from the AXI phase register, a copy
of ``axi_phase`` that the divider drives, and its test enable is the shift enable (test
mode and ``scan_en``). The master of the AXI port runs on the core clock and uses
``axi_phase`` to find the core edges on which ``clk_axi`` rises.
``axi_phase`` is a core-clock output with the vector stream's 3.6 ns budget. Every signal
between ``tck`` and the core passes a two-flop synchronizer or is static in the mode that
reads it.

Modes
~~~~~

====== ================================================================================
mode   what runs
====== ================================================================================
func   pattern runs, fills and timing-set accesses, clk_core at 7.272 ns
shift  scan shift and capture, clk_core at 40 ns (25 MHz) on every scanned register
mbist  March on all ten SRAMs through their BIST ports, clk_core at 7.272 ns
====== ================================================================================

In ``shift`` the TAP's test mode bit bypasses the reset synchronizers (the reset pins then
act directly) and lets every clock gate's test enable follow ``scan_en``, the AXI clock
gate's included. Test mode reaches that gate through the shift enable alone, so with
``scan_en`` low ``clk_axi`` and ``axi_phase`` run as in ``func``. The capture cycle of a
scan pattern runs in the same mode at the same 40 ns clock, so this mode is timed with
``scan_en`` free and covers shift and capture paths at both corners.

The core sees the test mode bit through a two-flop synchronizer on ``clk_core``
(``u_clock_reset.u_test_mode_sync``). Its output ``test_mode_core`` feeds the sequencer
and reads as BIST_STATUS bit 22, and it follows the TAP's bit within three core cycles.
In release 1.1 the TAP's reset clears this synchronizer, where release 1.0.1 used the
core's. In test mode a core reset bypasses its own synchronizer, and if it also cleared
this one the core would see no test mode for the two cycles after the reset ends, so a
START written during the reset would start a run. The release of the TAP's reset needs
no synchronizing into ``clk_core``, because test mode is itself a TAP register cleared
by the same reset. The synchronizer's input is therefore low whenever that reset ends,
so a release close to a ``clk_core`` edge cannot change what the flops hold.

Resets
~~~~~~

Each reset pin is asynchronous and acts on its own domain. For ``rst_core_n`` and
``axi_rst_n``, assertion and release are both synchronized, so that registers clear just
after a clock edge and never inside an SRAM's setup window. The synchronizer has three
stages. When a reset pin falls before clock edge k, the quiesce signal falls after edge
k+1 and the registers clear after edge k+2. The partitions, and with them the ``ser_``
outputs, clear one edge later, after edge k+3. In the quiesce cycle new requests are blocked and every memory enable is held low,
so no SRAM access is cut by the clear. Release is timed the same way. ``rst_core_n`` and
``axi_rst_n`` must stay low for at least two ``clk_core`` cycles.

``rst_core_n`` is synchronized to clk_core. The pattern stops at once, without a drain.
The pipeline, the pending tails and the stream packer clear, every ``ser_`` output goes
idle with its data mask at 0, every root gate closes and every SRAM enable falls. The AXI
registers keep their values, and STATUS.CORE_RESET reads 1. STICKY keeps the last run's
bits until the next accepted START, as "Sticky bits" describes. A timing-set access in
flight ends with SLVERR and TSM_ABORTED. ``vec_ready`` stays low until the reset has been
released for one cycle.

``axi_rst_n`` is synchronized to clk_core as well, because the divider and the AXI phase
register that enables the AXI clock gate are clk_core registers. Its synchronized copy
clears the AXI registers, holds the divider cleared and the phase low, and so keeps the
gate closed. clk_axi stays low while the reset lasts and restarts with whole pulses.
``axi_phase`` is low meanwhile, and the AXI master must follow it again after the
release. The slave takes nothing during the reset (AWREADY, WREADY and ARREADY low,
BVALID and RVALID low). The core stops as for STOP, with a drain, from its own copies of
the run registers, and a reset of the AXI domain alone leaves the core domain otherwise
untouched. STICKY reads 0 while the reset lasts. In the 2.2 Gb/s grade it shows the
channels' bits again after the release, and in release 2.1 of the 2.5 Gb/s grade it
reads 0 until the next accepted START ("Sticky bits"). A timing-set access that the
bridge has not started is dropped. One that has started runs to its end, its
acknowledge is discarded, and the bridge takes no new access until it has ended, so an
old response never answers a new request.

``trst_n`` clears the TAP at once, without tck, and only its release is synchronized to
tck. The TAP and TEST_CTRL clear, which ends test mode and aborts a BIST run through the
core's synchronizers. The test-mode synchronizer is cleared directly, as described in
"Modes". Nothing else changes.

Memory BIST
~~~~~~~~~~~

A BIST run starts when the TAP's BIST start bit (TEST_CTRL bit 1) rises, as seen through
its synchronizer on clk_core. It is accepted only while the pattern is stopped, no
stream vector is pending, no timing-set access is in flight, and no START arrives in the
same core cycle. Otherwise it is refused, which sets the TAP's refused bit and
ERROR.BIST_REFUSED.

From acceptance until the exit sequence has ended, the following are locked out:

* ``vec_ready`` is low, so no stream word is taken.
* A timing-set access ends with SLVERR and TSM_REFUSED, and the SRAM is not touched.
* START is refused and sets ERROR.START_REFUSED.

An accepted run opens the clock gates of every SRAM branch and switches the SRAMs into
BIST. In the partitions A_BIST_EN rises one core cycle before the SRAM branch's clock
starts, so the switch happens with that clock stopped low. ``mbist_ctrl`` drives A_BIST_EN from a register, and the memory enables of
both ports (A_MEN and A_BIST_MEN) are low for at least one core cycle before and one
after each switch of A_BIST_EN. The entry is therefore enables low, A_BIST_EN rises, enables
low, and then the March. The exit, after the last command, is enables low, A_BIST_EN
falls, enables low. The kit model muxes the memory clock with A_BIST_EN, and this order
keeps a runt clock from reaching an SRAM that is enabled. The ``bist_`` signals take the
same registered path to both SRAMs of a partition, so the order holds at every SRAM's
pins.

The March is March C- with the background bit written to every data bit, 10 operations
for each of the 256 addresses at one operation a core cycle. Before it, ``bist_clear``
clears the fail and done flags, and ``bist_last`` at its end sets done for each SRAM
whose collar compared. An SRAM whose collar never ran therefore cannot read as a pass.
``mbist_ctrl`` keeps the memory enables low for four core cycles before and after each
switch of A_BIST_EN and before ``bist_last``, so a whole run has a fixed length in core
cycles, which the interface page gives with its parts under "BIST run". Clearing the
start bit during the March, or ``trst_n``, aborts the run with the exit sequence, and the
done flags stay low. BIST leaves the SRAM contents undefined, so vectors and timing sets must
be loaded again after it.

Clock structure and gating
--------------------------

Clock tree
~~~~~~~~~~

clk_core enters on the west edge and runs as a spine along the north side of the
partition row. Root gates sit on the spine, one at each partition's clock pin and one at
the root of each top subsystem: the loop buffer and sequencer, the distribution pipes of
each partition, and BIST. Inside each partition a channel gate stops one channel, and
register-bank gates are inferred from register enables at both levels.

Each root gate's enable is made by an enable register in the control logic and then
registered again by a flop placed beside its gate. That flop is clocked from the spine
at the gate, so only a short wire is left between a late launch and the early gate
clock. The long hop across the die ends at an ordinary flop, where it has about 1.7 ns
of slack (estimate). The cost is wake time. The enable register, the flop beside the gate
and the gate take three core cycles from a request to the first gated clock edge.

The AXI branch starts at the AXI clock gate, whose clock pin is tapped from the tree near
the west edge at about 1.3 ns, earlier than the core registers (``cts(taps)`` in
``flow/r13/fmt_top.tcl`` and ``flow/2g5r22/fmt_top.tcl``). The gate and the AXI tree
behind it then bring the AXI registers in with the core registers. The divider is an
ordinary core register on the tree.

Gating
~~~~~~

Idle is the pattern stopped with no access pending. Then every root gate is closed
except those of the AXI domain and of the control logic that watches for a START and for
accesses, and every SRAM has its memory enable low. A pending stream word, timing-set
access or BIST run opens the gates that it needs and raises the memory enable for that
access alone. ``vec_ready`` and the bridge's acknowledge are held back until the gate is
open, which takes three core cycles.

While running, a disabled channel is stopped by its channel gate, and a partition whose
two channels are both disabled is stopped at its root gate with its SRAMs off. On STOP or
disable the pipeline drains first, the output stage then presents the idle masks, and the
gate closes after that. The output registers hold the idle masks while their clock is
stopped. A START clears the pipeline and the pending tails.

At least 90% of all flops, counted flat over the top and the four partitions, must sit
behind a clock gate (root, channel or bank). The flops that cannot be gated are the
divider, the reset synchronizers and the synchronizer stages, the root-gate enable
registers and the flops beside the gates, the control logic that watches for a START or
an access, and the TAP. They are a few hundred flops against the thousands of the
channels.

Test
----

Scan uses mux-D flops in ten chains. Chains 0 and 1 are the top's, and chains 2 + 2p and
3 + 2p belong to partition p. Shift runs at 25 MHz from clk_core. The TAP's test mode
bit (TEST_CTRL bit 0) puts the design into test mode, and ``scan_en`` acts only in test
mode. Every clock gate's test enable follows ``scan_en`` there, the AXI clock gate's
included, so a shift clocks every chain.

A stuck-at pattern captures at the test clock too, never at the functional clock. After
the last shift the tester lowers ``scan_en`` for one 40 ns cycle of clk_core, in which
every flop that gets a clock edge loads its functional input, and then raises it for the
next shift. Gate enables come from scanned registers, so the pattern sets them. The AXI
clock gate follows the AXI phase register in that cycle, so the AXI registers capture
only in a pattern that leaves that register high. In test mode the reset pins bypass
their synchronizers through a kit multiplexer in each synchronizer and act directly on
the clears, so the tester holds ``rst_core_n`` and ``axi_rst_n`` high through shift and
capture. Shift leaves the sequencer and the output registers in whatever state the last
pattern loaded, so the tester ends scan by pulsing both resets while test mode is still
set and clears test mode after them. The integration notes give the procedure.

Chains follow the clock trees. Where a chain passes from one tree or root-gated branch
to another, a lockup latch that is open while the clock is low is placed between the
two, so that clock skew between the branches cannot cause a hold failure in shift. This
is the practice of *DFT下release的sdc讨论* (release SDC for DFT), section "1、shift_sdc",
for chains that cross clocks. TAP registers and synchronizer first stages are not
scanned, and no chain ends on a synchronizer's first stage.

``scan_en`` reaches every scan flop of its level, so it gets a buffer tree of its own at
the top and in each partition, with at most 8 loads on a stage as for every other net.

Floorplan
---------

Utilization at both levels is instance area (standard cells, SRAMs and, at the top, the
partition outlines) over core area, taken from the synthesized netlist at the
floorplan. The figures below use the planned cell counts at about 20 um2 a cell. Both
outlines are fixed again from the first synthesis with the real instance area.

Partition
~~~~~~~~~

A partition holds 280,000 um2 of cells (14,000 cells) and 186,361 um2 of SRAM (two
784.48 by 118.78 um macros), which is 466,361 um2. At 52% that needs 896,848 um2 of core.
At 1.6:1 the core is 1,197.9 um wide, which we round up to 2,496 sites (1,198.08 um).
The height is then rounded up to 199 whole rows of 3.78 um (752.22 um), and the
utilization comes to 51.7%. The core inset is two rows (7.56 um) north and south and 16
sites (7.68 um) east and west, so the outline is 1,213.44 by 767.34 um (931,121 um2).

The channel 0 SRAM lies against the north core edge at the east end with its pins facing
south (R0). The channel 1 SRAM lies against the south core edge at the west end, mirrored
(MX) so that its pins face north. Both pin sides face the logic band between them, which
is 752.22 - 2 x 118.78 = 514.7 um high before halos. The halo is 15.12 um on a macro's
pin side and 7.68 um on its other sides. The timing-set capture registers sit at each
SRAM's pins, the input registers at the north pins, and the output registers at the south
pins.

The inputs and the non-mask outputs (209 pins) leave the north edge west of the channel 0
SRAM. The 144 mask and vernier outputs leave the south edge east of the channel 1 SRAM.
That window is the core width less the SRAM, 1,198.08 - 784.48 = 414 um, which is the
planned 415 um and puts a pin about every 2.9 um (one Metal4 track in six). The pins are
not the limit here. The limit is the mask logic, which must reach them without crossing
either SRAM, because both block Metal1 to Metal4.

Partitions route on Metal1 to Metal5 and carry a Metal5 and TopMetal1 grid, which the
power grid section below describes.

Top
~~~

The top holds four partition outlines (3,724,484 um2), 200,000 um2 of its own cells
(10,000 cells) and 141,700 um2 of loop-buffer SRAM (two 596.48 by 118.78 um macros),
which is 4.07 mm2. At 50% that is 8.13 mm2 of core. The width follows the partition
row: four outlines, three 30 um channels and 7.68 um at each end give 4,959.12 um,
rounded to 10,332 sites (4,959.36 um). The height is 434 rows (1,640.52 um), for a core
of 8.14 mm2 at 50.0%. The plan's first estimate, 4,930 by 1,600 um for 3.94 mm2, took
each partition outline as its 900,000 um2 core. The inset adds about 31,000 um2 to each
outline.

The partitions stand in a row along the south edge, all in the same orientation. Below
them four rows (15.12 um) of the top's core hold the buffers of the 576 ``ser_`` ports,
144 under each partition's window. Four-drive buffers fill about a third of the rows
under a window. Each top port lies on the die's south edge below its partition pin. The
core itself starts one row (3.78 um) above the die's south edge, so that the bottom
row's VSS rail and the grid's vias to it stay inside the outline (they reach 0.63 um
below the row's edge), where the serializers abut. The rows start on whole row heights
from the die's origin, which is why the inset is a whole row rather than the 0.63 um
that the vias need.

The spine and the distribution pipes run along the north side of the partition row. The
distribution registers (for the ``cyc_`` and ``bist_`` ports) and the root gate of each
partition sit on its north side, beside its input window. The two loop-buffer SRAMs lie side by
side against the north core edge at the west end, with their pins facing south onto the
top's logic. The top's logic sits at the west end of the band between them and the
partition row, near the ports. Every other port (194 of them) enters on the west edge
above the partition row.

The top routes up to TopMetal1 under a TopMetal2 grid, described below.

Power grid
----------

Both grids are drawn by the router's grid generator from the settings of each level's
flow. The IR drop budget (0.9% for the top and 0.5% for a partition at full load, see
Budgets) sets their size, and the kit's density rules set how much metal they may
leave to the fill.

Partition
~~~~~~~~~

Metal1 rails (0.44 um) run along every row. TopMetal1 stripes 4 um wide run north to
south, VDD and VSS in turn 42 um apart, so each net has an 84 um pitch. They are the
partition's supply pins. Over each SRAM, Metal5 stripes (2.5 um at a 14 um pitch) cross
the SRAM's Metal4 supply pins and join the TopMetal1 stripes.

The drop inside a partition is mostly along the Metal1 rails between two TopMetal1
stripes of a net, so it grows with the pitch. At full load (48 mW in a partition) we
measured:

============================== ================ ==================================
TopMetal1 pitch of a net       partition drop   top drop (VDD / VSS)
============================== ================ ==================================
42 um (the first grid)         0.040% / 0.033%  0.26% / 0.31%, 20 um top stripes
84 um                          0.089% / 0.053%  0.57% / 0.59%
168 um                         0.156% / 0.173%  0.66% / 0.68%
============================== ================ ==================================

The last two rows have the top's 9 um stripes. A wider pitch spends more of the
partition's own share, but it also raises the top's drop, because the top then feeds
each partition through fewer pins. We use 84 um, which keeps the partition under a fifth
of its share.

Top
~~~

TopMetal2 stripes 10 um wide run east to west, VSS and VDD in turn 25 um apart (a 50 um
pitch for each net). The first VSS stripe is centred 30.28 um above the die's south edge
(26.5 um above the core's). The stripes cross the partitions' TopMetal1 pins and join
them through 5 by 2 TopVia2 arrays. The partitions block TopMetal1, so the only way from
the band north of the row down to the stripes over the partitions is through the three
30 um channels between them. Each channel takes two pairs of 3.5 um TopMetal1 stripes,
2 um apart within a pair, 3.76 um between the pairs and 4 um from each partition; the
same pattern runs at a pitch of about 49 um across the band north of the row, joining
the Metal1 rails to the TopMetal2 stripes. The rows under the partitions, which hold the
port buffers, get a narrow TopMetal2 pair of their own (4.5 um each, VSS at 4.28 to
8.78 um and VDD at 10.78 to 15.28 um above the die's south edge), because wide TopMetal2
needs 5 um of spacing. Each rail (VDD and VSS) is fed by six taps on its northmost and
southmost wide stripe, at a sixth, half and five sixths of the die width. These taps are
the grid's sources in the IR analysis.

The top's current flows from the taps along the TopMetal2 stripes, and reaches the
stripes over the partitions only down the TopMetal1 in the three channels, since the
partitions block TopMetal1. Each partition draws its current at the nodes where the
stripes meet its TopMetal1 pins (182 a net), and those nodes are the top's worst points:
the drop there is the feed that the partition's own drop adds to, so both the top's
figure and the sum over both levels count it (runs/release-1.0.1-edge-ir.rst). Release
1.0's grid, with 9 um stripes and one 4.5 um TopMetal1 pair a channel, read 10.63 mV
there in the sign-off command's analysis, 0.886% against the top's 0.9% share. Most of the
loss lay in the channels' TopMetal1 and in the southmost stripes, which carry the south
taps' current sideways to the channels. The second pair a channel and the 10 um stripes
bring the sign-off reading to 0.787% (9.45 mV on VDD, 9.44 mV on VSS, at u_part0's pins) and the own check's, at its lower power, to
0.662% / 0.652% (VDD / VSS) at full load. Together with the partition's own drop the sum
at 1.25 times full load is 0.934% and 0.903% in the own check, against the plan's 1.75%
and the limit of 2%.

Both margins are bounded. The stripes' width is bounded by the partition's own
TopMetal2 fill (see Density and fill): between two 10 um stripes there is a band of
8.9 um for it, which gives the partition 26.2% of TopMetal2 against the kit's minimum of
25% (28% between 9 um stripes), and each further micrometre of stripe costs it about
3 points. The channels' TopMetal1 is bounded by the channel: in trials the grid
generator dropped a stripe 3.2 um from a partition or 2.5 um from a stripe of the other
pair (the taken layout keeps 4 um and 3.76 um), and stripes of 8 um got no stacked vias
down to the Metal1 rails. With 20 um
stripes (an early trial) the drop was about half, but TopMetal2 covered 79% of the die
against the kit's maximum of 70%, and the partition's fill would have had no room.

Density and fill
~~~~~~~~~~~~~~~~

The kit's density rules judge each GDS alone, the partition's too. Routing and the grid
leave most layers under their minimum, so both levels' GDS get the kit's filler shapes
in their top cell after streaming: square and strip boxes on every metal, kept 0.42 um
from the layer's own shapes (3 um on the top metals) and 0.42 um from each other, and
Activ boxes in the free space beside the cells, never over one. The SRAMs keep their own
density below Metal5 and are left alone there, and the top leaves the partitions alone
below TopMetal2.

The partition has no TopMetal2 of its own, since that layer is the top's, but the kit
asks for 25% of it. The partition's GDS is therefore filled on TopMetal2 between the
bands where the top's stripes cross it, and keeps 3.05 um from them (the kit asks for
3 um between fill and drawn TopMetal2). The bands follow
from the top's grid: in partition coordinates the stripes are centred 11.38 um above the
south edge and every 25 um after. A change of the top's stripe width, pitch or offset
must move the partition's fill bands with it. The top's fill step stops with an error
when one of its shapes comes within the kit's spacing of a partition's fill.

The top's rows are mostly filler cells, whose Activ covers about 29% of their area
against the kit's minimum of 35% over the die. The top therefore keeps a region of the
band north of the partitions free of cells (x 2400 to 4700 um, y 1150 to 1450 um), where
no logic sits, and its GDS fills it with Activ instead.

Densities of the final GDS over the whole die at release 1.0.1 (``build/*/density.txt``
of the fill step), with the kit's range:

========== ================ ================ =============
layer      partition        top              kit
========== ================ ================ =============
Activ      36.2%            37.2%            35 to 55%
GatPoly    22.1%            24.1%            at least 15%
Metal1     46.5%            46.1%            35 to 60%
Metal2     37.6%            39.5%            35 to 60%
Metal3     39.7%            40.6%            35 to 60%
Metal4     43.9%            42.2%            35 to 60%
Metal5     46.1%            43.1%            35 to 60%
TopMetal1  49.7%            49.9%            25 to 70%
TopMetal2  26.2%            51.9%            25 to 70%
========== ================ ================ =============

Every 800 um window also lies within the kit's local ranges (Activ 25 to 65%, Metal1 to
Metal5 25 to 75%).

Budgets
-------

Port budgets count from the mean clock arrival at the registers. Because the other end
of each port is balanced to the same insertion delay, a budget of D leaves the period less
D and the 0.22 ns setup uncertainty for our side of the path.

=============================== ========================================================
budget                          value
=============================== ========================================================
clock insertion at slow         5.1 ns (spine and root gate 2.6, partition 2.0, margin 0.5)
AXI branch                      gate tapped near 1.3 ns, then 1.0 to 1.4 ns to the registers
static IR drop at 1x full load  top 0.9%, partition 0.5% (1.75% at 1.25x against 2%)
partition inputs                the top spends up to 60% of the period (4.36 ns)
partition non-mask outputs      the top spends up to 60% of the period (4.36 ns)
partition mask outputs          2.9 ns (the top's 2.6 ns and 0.3 ns of top wiring)
``axi_phase`` output            3.6 ns against clk_core
vector to first slice           9 cycles planned, 10 allowed
idle standard-cell power        at most 15% of full load, no SRAM enabled
two partitions enabled          at most 65% of full load
flops behind clock gates        at least 90%, counted flat
=============================== ========================================================

Clock insertion
~~~~~~~~~~~~~~~

The limit of 5.1 ns from the clk_core port to any register or SRAM clock pin, at the slow
corner, exists to balance with the serializers. We plan 2.6 ns for the spine and a root
gate, 2.0 ns inside a partition and 0.5 ns of margin. The top's registers are balanced to
the partitions' internal arrival, about 4.6 ns in the plan. The AXI branch behind its
head adds about 1.8 ns in the plan, so a head clocked at that point would put the AXI
registers at 4.6 + 1.8 = 6.4 ns, over the limit. The head of the branch is therefore
clocked from an early tap, about one branch delay ahead of the core registers, so that
the AXI registers come in with them. The head is the AXI clock gate, tapped at about
1.3 ns (see "Clock tree"). The insertion-delay script reports clk_core and clk_axi sinks
apart, flat, at the slow corner.

IR drop
~~~~~~~

The drops of the two levels add, and the feed from the top's TopMetal2 into the
partitions' TopMetal1 pins is covered by neither level's analysis. The 2% limit holds at
1.25 times full-load power. We give the top 0.9% and a partition 0.5% at 1x, which is
1.4% at 1x and 1.75% at 1.25x. The remaining 0.25% is left for the feed. At the 1.2 V
nominal supply these are 10.8 mV and 6.0 mV against a 24 mV limit. The SRAMs enter the
analysis as abstracts, with their current at their pins, so their own internal drop is
not part of these figures.

Ports and SRAMs
~~~~~~~~~~~~~~~

Mask outputs leave the partition's output registers and reach the serializers through
the top's port buffers. The top has 2.6 ns against the serializers, and the partition
gets 2.9 ns so that 0.3 ns is left for the top's buffer and wire. A partition must
deliver its masks within 7.272 - 2.9 - 0.22 = 4.15 ns of its clock.

``axi_phase`` toggles in every core cycle. Against the 6.5 ns AXI budget it would have to
leave within 7.272 - 6.5 - 0.22 = 0.55 ns of the master's edge, about 0.2 ns short even
with balanced clocks. As a core-clock output with the stream's 3.6 ns budget it has
3.45 ns.

The distribution hop, from the loop-buffer registers at the west end to the register
beside the farthest partition, is about 3.1 ns of wire and buffers (estimate) and has a
whole period. The partition's inputs are registered beside its pins, and the top may
spend 60% of the period (4.36 ns) getting a signal there. The ``cyc_`` and ``bist_``
signals come from a distribution register and use little of it. The timing-set request
from the bridge, and the partition outputs read back at the west end, cross the same
distance within the 60%, which leaves them about 0.8 ns (estimate).

An SRAM read leaves 7.272 - 0.22 - 5.6 = 1.45 ns before OCV and setup. The 5% late derate
on the read (0.28 ns), the capture flop's setup and the short wire to it leave about
0.7 ns at the slow corner (estimate, from the SRAM's Liberty view before extraction).

Power
~~~~~

Full load is the sustained run of the testbench: all channels enabled, a new vector and
timing set every cycle (period 16) and six edges per vector in format SBC. In idle the
power that remains comes from the clk_core spine up to the root gates, the AXI domain,
the watch logic and leakage. Its standard-cell part must stay within 15% of full load
with no SRAM enabled. We expect the spine to be the largest part, and the idle run
measures it.

With two partitions' channels enabled the other two partitions are stopped at their root
gates with their SRAMs off. The partitions hold about 85% of the cells and nearly all of
the mask activity, so we expect 52 to 58% of full load (estimate) against 65%. The case
with channels 4 to 7 enabled is the larger, because it also reads the second loop-buffer
SRAM. All power figures rest on the SRAMs' Liberty power tables and are estimates until
measured on the routed design.

Cell counts
-----------

We plan 14,000 cells per partition and 5,500 at the top, which is 61,500 cells as
placed with the four partitions. The first estimate for the top was 10,000 cells; its
plan is corrected to the first synthesis below, since the top has no sizing parameter. The merge unit is the part that grows with W, because it
holds the pending tails. The partition outline and the top core are fixed again from the first
synthesis, with the same utilization targets and the same derivation as above.

At the first synthesis the partition came to 14,025 cells with ``MERGE_WINDOW`` at 3
(11,184 at 2 and 16,642 at 4), so the planned window stands. The top alone came to 5,501
cells, about half of the first estimate, because its units needed less logic than
estimated. Nothing was added to reach the estimate. The top's plan is 5,500 cells and its
outline follows its real size.

RTL freeze
----------

The RTL is frozen at commit a5427a4. Later RTL changes need a reason from a report, a
review or a failing test, named in their commit. The outlines that the utilization
targets give with the frozen netlists are:

========= =================== =================== ============================
level     die (um)            core (um)           instances at the floorplan
========= =================== =================== ============================
fmt_part  1153.44 x 729.54    1138.08 x 714.42    51.8% of the core
fmt_top   4724.16 x 1548.54   4704.00 x 1538.46   49.9% of the core
========= =================== =================== ============================

The partitions stand four rows (15.12 um) above the core's south edge rather than on
it, and the core starts one row (3.78 um) above the die's, so they stand 18.90 um above
the die's south edge (15.12 um in release 1.0, whose core started on the edge).
The rows below them hold the top's 576 serializer port buffers, one under each partition
pin, because the sign-off rules want a buffer at every switching port and a partition pin
on the die edge leaves no room for one.

2.5 Gb/s grade
--------------

Release 2.0 is a faster speed grade of the same formatter. Its core clock runs at
156.25 MHz (6.4 ns) in place of 137.5 MHz, so a slice is 400 ps, the 16 slices of a
core cycle give 2.5 Gb/s per mask, and at PERIOD 16 the formatter starts 156.25
Mvectors/s. Release 1.2 stays the 2.2 Gb/s grade and is built and signed off as before.

In release 2.0 the function is release 1.2's, cycle for cycle. The registers and their
fields, the STICKY behaviour of release 1.2, the merge window of 3, the ten SRAMs, the
four partitions of two channels, the scan chains, the TAP and the BIST are all unchanged,
and so are the names of modules, clocks, modes and ports. A vector still reaches its first
mask slice 9 core cycles after issue, which is now 57.6 ns instead of 65.4 ns. Timing
sets count in slices, so a set written for the 2.2 Gb/s grade places each edge at 0.88
times its time there, and the merge window reaches 19.2 ns past the cycle start instead
of 21.8 ns.

Release 1.2's testbench with its patches and its run list judges the grade, run at
6.4 ns through its ``period_ns`` plusarg, on the grade's RTL and on its netlists. Where the
grade's RTL keeps every register, its placed and routed netlists are also proved
equivalent to release 1.2's twice-patched RTL, and sign-off proves each synthesized level
equal to the grade's own copy of that RTL. The bench changes in the run ``bist`` only.
That run sweeps a START across a BIST start at core-cycle offsets 32 to 43 after a
TEST_CTRL scan on ``tck``, whose timing is fixed in nanoseconds. At 6.4 ns the two meet
about seven cycles later (39 to 50 is the grade's window), and a sweep that never makes the collision would still pass, because each
offset has one winner anyway. The grade's bench therefore derives the window from the
period (exactly 32 to 43 at 7.272 ns) and fails a ``tck`` phase whose sweep never sees
both outcomes.

Release 2.1 gives the grade a base layout with spare cells at both levels and uses them
in a metal-only ECO of the top, which makes an AXI reset clear STICKY. Besides the clock,
the grades then differ in these points:

=============================== =============================== ===============================
item                            2.2 Gb/s grade (release 1.3)    2.5 Gb/s grade (release 2.2)
=============================== =============================== ===============================
STICKY after an AXI reset alone 0 while the reset lasts, then   0 until the next accepted
                                the channels' bits again        START
spare cells                     none                            7 islands at the top, 18 in
                                                                each partition
top layout                      laid out anew from release      laid out anew from release
                                1.2's RTL with the AXI clock    2.1's RTL with the AXI clock
                                gate, at 7.272 ns               gate and the spare cells
=============================== =============================== ===============================

Release 2.0 has release 1.2's STICKY behaviour and no spare cells. Releases 1.2 and 2.1
have the STICKY behaviour of 1.3 and 2.2 in the table, release 1.2's top as an ECO of
release 1.1's and release 2.1's as a metal-only change of the spare base. "Sticky bits"
gives both behaviours, and "Spare cells" and "Release 2.1" below give the base and the
ECO.

Clocks at 6.4 ns
~~~~~~~~~~~~~~~~

=============================== ======================= =======================
clock                           2.2 Gb/s (release 1.2)  2.5 Gb/s (release 2.0)
=============================== ======================= =======================
clk_core in ``func``, ``mbist`` 7.272 ns, 137.5 MHz     6.4 ns, 156.25 MHz
clk_axi in ``func``, ``mbist``  14.544 ns, 68.75 MHz    12.8 ns, 78.125 MHz
clk_core in ``shift``           40 ns, 25 MHz           40 ns, 25 MHz
tck                             50 ns, 20 MHz           50 ns, 20 MHz
=============================== ======================= =======================

The clocks come from the same ports as in "Clocks" above. clk_axi is clk_core behind the
AXI clock gate, open every second cycle, so it is synchronous to clk_core at half its
rate, and tck is asynchronous and drives only the TAP.

Uncertainty (0.22 ns for setup, 0.05 ns for hold), the 5% OCV derates, the corners and
the 5.1 ns clock insertion limit are the same in both grades. The insertion limit
balances the block with the serializers and is fixed in nanoseconds, so the AXI branch
keeps its early tap. The reset pins and the signals between ``tck`` and the core keep
their bound of one core period, which is now 6.4 ns.

Budgets at 6.4 ns
~~~~~~~~~~~~~~~~~

The port budgets come from the neighbours' wiring, so they stay the same in nanoseconds
and the whole 0.872 ns by which the period shrinks comes off our side of each path. As
in "Budgets" above, a budget of D leaves the period less D and the 0.22 ns setup
uncertainty. The partition's shares still give the top 60% of the period outside the
mask outputs, and the mask outputs still get the top's 2.6 ns and 0.3 ns of top wiring.

========================================= ======== ========== ===============================
path                                      budget   2.2 Gb/s   2.5 Gb/s
========================================= ======== ========== ===============================
vector stream inputs                      3.6 ns   3.45 ns    6.4 - 0.22 - 3.6 = 2.58 ns
``vec_ready``, ``axi_phase``              3.6 ns   3.45 ns    2.58 ns
mask outputs at the serializers           2.6 ns   4.45 ns    6.4 - 0.22 - 2.6 = 3.58 ns
AXI4-Lite, on clk_axi                     6.5 ns   7.82 ns    12.8 - 0.22 - 6.5 = 6.08 ns
TAP, on tck                               20 ns    29.78 ns   29.78 ns
non-mask partition ports, top's share     60%      4.36 ns    0.6 x 6.4 = 3.84 ns
non-mask partition ports, inside          rest     2.69 ns    6.4 - 3.84 - 0.22 = 2.34 ns
partition mask outputs, inside            2.9 ns   4.15 ns    6.4 - 0.22 - 2.9 = 3.28 ns
scan ports at the top in ``func``         40%      2.91 ns    0.4 x 6.4 = 2.56 ns
========================================= ======== ========== ===============================

Each grade's column gives the time left on our side of the path, except for the top's
share of the partition's ports and for the scan ports, where it gives the budget itself.
Scan is timed at the 40 ns test clock, where its budget is 16 ns in both grades.

Timing closure
~~~~~~~~~~~~~~

At 6.4 ns a path between two registers has 0.872 ns less time, so the released layouts
would miss setup, the partition's worst setup path (+0.801 ns at 7.272 ns) by about
0.07 ns and the top's (+0.409 ns) by about 0.46 ns. The top's worst path is the 3.5 mm
timing-set write data path from ``u_tsm_bridge`` to ``u_part3``, behind six
``sg13g2_buf_1`` repair buffers, which is a wire and buffering problem rather than logic
depth. The SRAM reads lose the same 0.872 ns, and the estimate of about 0.7 ns in "Ports
and SRAMs" becomes about -0.17 ns.

Both levels are laid out anew from the RTL at 6.4 ns, with no ECO of the 2.2 Gb/s
layouts. We read the worst paths of both levels at placement, class them (wire, logic
depth, SRAM access, port) and fix each class at its cause. The bridge and the broadcast
registers are placed toward the partition row by their data flow, long wires get
repeaters sized for them, and the partition's interface shares move where the placed
paths ask for it. The RTL changes only where a placed path shows that nothing else closes
it, and then keeps the latency of every interface, because the bench is cycle-exact. Each
part of the grade's RTL patch names the path that calls for it. A multicycle or false path
inside a clock needs a proof or a bench assertion, and useful skew must stay within the
5.1 ns insertion limit and the top's port skew limit.

Power and IR drop
~~~~~~~~~~~~~~~~~

Full load grows with the clock. Release 1.2 draws 188.1 mW at full load in our own check
at the typical corner, and 188.1 x 7.272 / 6.4 = 188.1 x 1.136 gives about 214 mW for the
grade (estimate). Idle (at most 15%) and two partitions (at most 65%) are taken against
the grade's own full load, which puts their limits at about 32 mW and 139 mW. At least
90% of the flops stay behind clock gates.

Our own activity, power and IR runs take their period from the grade's constraints. A
power check whose activity window ran at another period than the constraints' clk_core
fails, because full load would then read about 12% low and the IR drop at 1.25x would
look better than it is.

The IR drop limit is still 2% per rail at 1.25 times full load, now the grade's full
load, but its split between the levels moves. Release 1.2's top reads 0.787% at 1x in
sign-off against its 0.9% share, and the same grid at 1.136 times the current reads
about 0.894%. Any repeater or upsizing that closure adds would take it over. Release
1.2's partition reads 0.105% against its 0.5% (about 0.12% at the new clock). The grade
therefore gives the top 1.1% and a partition 0.3% at 1x. That is 1.4% in all as before,
1.75% at 1.25x, and 0.25% is again left for the feed from the top's TopMetal2 into the
partitions' pins. At the 1.2 V nominal supply the shares are 13.2 mV and 3.6 mV.

Drop-in and builds
~~~~~~~~~~~~~~~~~~

The grade drops into the 2.2 Gb/s grade's place beside the serializers and the pattern
generator. It keeps release 1.2's outlines (top 4724.16 x 1548.54 um, partition 1153.44
x 729.54 um), ports and pin order, and the six supply taps a rail at the same
coordinates. Every signal pin is taken from the released layouts, the partition's from
release 1.0.1's routed partition and the top's from release 1.2's routed top. The
drop-in is held by sign-off. ``fmt_top_2g5`` has a [frozen] table that starts at release
1.2's routed top and keeps ports, pins, pin order and outline, and ``fmt_part_2g5`` one
that starts at the released partition and keeps ports and outline.

The grade has its own source copy (release 1.2's twice-patched copy, then the grade's
own patches in ``grade/``), its own build root (``build/2g5``), design files,
constraints (one SDC a mode a level in ``constraints/2g5``), layout settings
(``flow/2g5``) and sign-off configurations ``fmt_part_2g5`` and ``fmt_top_2g5`` with
their limits. ``make grade-X`` builds target X for the grade. The grade's top names the
grade's partition views in ``build/2g5`` and includes none of the 2.2 Gb/s grade's top
settings, which name that grade's partition and its 7.272 ns constraints. Nothing of the
grade is written into the copies, build roots or configurations of releases 1.0.1, 1.1
and 1.2.

From release 2.1 the grade's layout in the tree is the spare base described below, and
release 2.0's layouts without spares are built from release 2.0's commit (33a36cc).

Spare cells
~~~~~~~~~~~

Releases 1.1 and 1.2 had no spare cells to use and put their new gates into freed
fill, so each fix needed new base layers. From release 2.1 both levels of the
2.5 Gb/s grade carry spare cells, so that a later fix can be made in metal alone. A stage
of the grade's flow adds them right after global placement (``flow/spares.tcl``, with
the settings ``spares(...)`` in ``flow/2g5/fmt_top.tcl`` and ``flow/2g5/fmt_part.tcl``).
Detailed placement, clock tree synthesis, routing and fill therefore all see them. We
call the grade's layout with its spares the spare base.

The spares stand in islands, and every island at both levels holds the same 16 cells:

=================== ===== ====== ======================================================
cell                count inputs use in a fix
=================== ===== ====== ======================================================
sg13g2_inv_1        2     2      a polarity (release 2.1's fix takes one)
sg13g2_inv_4        1     1      a polarity on a long net or a fanout of eight
sg13g2_nand2_1      3     6      any gate, with the NOR2s
sg13g2_nor2_1       3     6      any gate, with the NAND2s
sg13g2_and2_1       1     2      a gate of the kind releases 1.1 and 1.2 added
sg13g2_or2_1        1     2      a gate of the kind releases 1.1 and 1.2 added
sg13g2_a21oi_1      1     3      a term added to a next state (AOI21)
sg13g2_o21ai_1      1     3      a term added to a next state (OAI21)
sg13g2_mux2_1       1     3      a select
sg13g2_xor2_1       1     2      a compare
sg13g2_buf_4        1     1      a long net or a fanout of eight
=================== ===== ====== ======================================================

The mix starts from what the ECOs of releases 1.1 and 1.2 used, which was two OR2s, a
NOR2 and an AND2 besides moved pins, and adds what a fix of control logic most often
needs. NAND2 and NOR2 build any gate, the inverters fix a polarity, AOI21 and OAI21 add
a term to a next state, the mux gives a select and the XOR2 a compare. Local control
fixes need little drive, so the cells are single drive, except one inverter and the
buffer. Those two are at drive 4 so that a fix can drive a long net or a fanout of
eight.

The mix holds no flop. A spare flop would be a clock pin that no clock reaches, which
the flow's constraint checks, the clock insertion check and the scan capture check's
pairing with the RTL's registers all reject, and a fixed flop stops the clock tree
builder. A fix that needs a new register is therefore not metal-only on this base.

The 31 inputs of an island are tied low by ``sg13g2_tielo`` cells. The kit's Liberty
fanout limit of 8 applies to tie cells too, so each tie cell drives at most eight inputs
and an island has four of them. The spares' outputs are left unconnected. Spares, tie
cells and tie nets are marked dont_touch, so repair never resizes, buffers or removes
them, and fill goes round them. A spare is named ``spare_<island>_NN``, numbered from 00
in the order of the table, a tie cell ``spare_<island>_tieK`` (K from 0 to 3) and its net
``spare_<island>_lowK``, since a netlist cannot give a cell and a net one name. For
example, ``spare_axi_regs_02`` is the ``sg13g2_inv_4`` of the island beside
``axi_regs``. An island is five rows of four cells, tie cells first. The rows start at the
island's anchor and extend east, the first in the anchor's row and the others alternately
below and above it.

At the top, each of the seven control units (``axi_regs``, ``sequencer``,
``tsm_bridge``, ``mbist_ctrl``, ``jtag_tap``, ``clock_reset`` and ``stream_fill``) gets
one island. Its anchor is the unit's register nearest the mean position of the unit's
registers after global placement. Because the islands are placed after global placement,
they follow the units wherever the placer has put them. The anchors are register places
in the logic band, so no island lands in a channel between partitions or over an SRAM.
The top has 7 islands, 112 spares and 28 tie cells.

In the partition, a 6 by 3 grid is laid over the placed cells of both channels
(``u_channel*``), and each of its 18 islands is anchored on the channel cell nearest the
centre of its grid box. The island in column c and row r is ``channels_<c>_<r>``, so
``spare_channels_3_1_07`` is a NOR2. The partition has 288 spares and 72 tie cells. The
spares are about 2% of each level's cells, against 14,471 cells in the partition and
5,483 at the top in release 2.0's synthesis (its release run).

On this base a metal-only fix can rewire existing gates and flops and use the spares'
gates, which includes inverting the value that a register stores. It cannot add a
register or any other clock sink, since there is no spare flop, and it cannot use a cell
kind that the mix lacks. A fix that needs either takes new base layers.

Release 2.1
~~~~~~~~~~~

Release 2.1's fix, an AXI reset that clears STICKY ("Sticky bits"), is a metal-only ECO
of the spare base's routed top. In the RTL it is the reset value of
``sticky_frozen`` alone. In the base the flag ``u_axi_regs.sticky_frozen`` is a scan flop
with a Q output only (``sg13g2_sdfrbpq_1``), whose asynchronous reset is the AXI reset.
The flop can only be reset to 0, and it cannot be swapped while the base layers are
kept. The ECO therefore stores the complement of the flag in it, so that 0 after the AXI
reset now means frozen. A spare inverter goes between the next-state logic and the
flop's D pin, and the flag's functional loads are moved so that each still reads the
flag in its own polarity.

The scan chain still passes the flop's stored value, which is now the complement of the
RTL register. The register keeps its synthesis name, since the ECO keeps placement and
base layers. The ECO therefore writes the list of flops whose stored value is inverted
beside its netlist, and the scan capture check takes their polarity from that list.

The ECO has its own configuration (``fmt_top_2g5_eco``), source copy (the grade's copy
with release 2.1's patches) and build root (``build/2g5eco``), and it reads the spare
base's partition. Its [frozen] table starts at the spare base's routed top and keeps
ports, pins, pin order, outline, placement, base layers and the clock tree. Its goals
allow no cell to be added, removed, resized or moved, and the resynthesized patched RTL
is its reference for equivalence.
