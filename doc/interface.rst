Northwich-FMT interface
=======================

This page gives what is seen at the ports and registers of both levels, fully enough
to verify the design from it. The behaviour of the masks themselves is defined in the
specification (section "Edge placement and masks"). Bit 0 of every mask is the first
slice of its core cycle. Channel c of the top uses bits 16c+15 to 16c of each mask port
and bits 4c+3 to 4c of each vernier port. ``MERGE_WINDOW`` is written W below.

Both speed grades have these ports and registers, and this page gives their current
releases, 1.3 of the 2.2 Gb/s grade and 2.2 of the 2.5 Gb/s grade. The clocks below are
the 2.2 Gb/s grade's, and the 2.5 Gb/s grade's are in the specification (section "2.5
Gb/s grade"). The grades behave alike at every port and register except STICKY after an
AXI reset, which release 2.1 of the 2.5 Gb/s grade changes (see "STICKY").

Top level ``fmt_top``
---------------------

Clocks and resets
~~~~~~~~~~~~~~~~~

============ ==== ===== =========================================================
port         dir  width description
============ ==== ===== =========================================================
clk_core     in   1     core clock, 137.5 MHz (7.272 ns)
rst_core_n   in   1     core reset, asynchronous, active low
axi_rst_n    in   1     AXI reset, asynchronous, active low
tck          in   1     TAP clock, 20 MHz, asynchronous to clk_core
trst_n       in   1     TAP reset, asynchronous, active low
============ ==== ===== =========================================================

``rst_core_n`` and ``axi_rst_n`` are synchronized inside, in assertion and in release, to
``clk_core``, so that registers are cleared a known number of cycles after the pin falls
and never inside an SRAM's setup window. ``trst_n`` acts at once and is released on tck
(see "TAP").

``clk_axi`` is ``clk_core`` behind a clock gate inside the design. It rises exactly at the
rising ``clk_core`` edges that end a core cycle in which ``axi_phase`` is high, in
functional mode and in test mode alike, and it is high for half a core cycle. The AXI
master drives and samples the ``s_axi_`` ports at those edges, in every mode and across
every change of test mode. Scan shift is the exception (see "Test mode").

Vector stream
~~~~~~~~~~~~~

============ ==== ===== =========================================================
port         dir  width description
============ ==== ===== =========================================================
vec_valid    in   1     stream word valid, clk_core
vec_ready    out  1     stream word accepted when both are high at a clk_core edge
vec_data     in   64    stream word
axi_phase    out  1     high in every second core cycle outside an AXI reset
============ ==== ===== =========================================================

Two 96-bit vectors are packed into three stream words, low bits first: the first
vector is bits 95:0 of the 192-bit triple and the second is bits 191:96. Each vector
is written to the loop buffer at ``FILL_ADDR`` as soon as its last word is taken, and
``FILL_ADDR`` then steps by one (255 wraps to 0). Channel c of a vector uses bits
12c+11 to 12c:

======= =============================================================
bits    field
======= =============================================================
11:4    timing-set index (0 to 255)
3       compare enable
2       expected level
1       drive enable
0       drive level
======= =============================================================

``vec_ready`` is low while the pattern runs or drains, while BIST runs, while the core
is in reset, and for the three cycles in which a stopped design opens the loop-buffer
clock gate. A triple that is incomplete when a run starts is kept, and the next words
after the stop complete it. A core reset discards it.

AXI4-Lite
~~~~~~~~~

All ``s_axi_`` ports are timed against ``clk_axi``. The slave has one transaction in
flight at a time. In a ``clk_axi`` cycle in which it is idle the slave picks a write if
AWVALID or WVALID is high, otherwise a read, and raises the READY signals of what it
picked in the next cycle. A read that it has picked goes ahead of a write that becomes
valid while ARREADY is high. AWVALID and WVALID may arrive in any order. Addresses are
byte addresses of 32-bit registers; bits 1:0 are ignored. ``s_axi_wstrb`` selects bytes
of every read-write register; a command register acts only if byte 0 is written.

============== ==== ===== ==========================================
port           dir  width
============== ==== ===== ==========================================
s_axi_awvalid  in   1
s_axi_awready  out  1
s_axi_awaddr   in   8
s_axi_wvalid   in   1
s_axi_wready   out  1
s_axi_wdata    in   32
s_axi_wstrb    in   4
s_axi_bvalid   out  1
s_axi_bready   in   1
s_axi_bresp    out  2     OKAY (0) or SLVERR (2)
s_axi_arvalid  in   1
s_axi_arready  out  1
s_axi_araddr   in   8
s_axi_rvalid   out  1
s_axi_rready   in   1
s_axi_rdata    out  32
s_axi_rresp    out  2     OKAY (0) or SLVERR (2)
============== ==== ===== ==========================================

The AXI reset is synchronized to clk_core in assertion too. AWREADY, WREADY, ARREADY,
BVALID and RVALID fall with the clear of the AXI registers, just after the third clk_core
edge after ``axi_rst_n`` falls, and stay low until the synchronized reset is released. A
handshake completed in the cycles before the clear is dropped by the reset, as the AXI
protocol allows.

TAP
~~~

============ ==== ===== =========================================================
port         dir  width description
============ ==== ===== =========================================================
jtag_tms     in   1     test mode select, sampled on rising tck
jtag_tdi     in   1     test data in, sampled on rising tck
jtag_tdo     out  1     test data out, changes on falling tck
============ ==== ===== =========================================================

The instruction register has 4 bits and captures 0001. Unused codes select BYPASS.

========= ============ ====== ==========================================================
code      instruction  length data register
========= ============ ====== ==========================================================
0001      IDCODE       32     0x1F0A8001 (version 1, part 0xF0A8, manufacturer field 0)
0010      TEST_CTRL    2      bit 0 test mode, bit 1 BIST start; updated on Update-DR
0011      BIST_STATUS  24     bits 9:0 fail, 19:10 done, 20 running, 21 refused,
                              22 test mode as seen by the core, 23 zero; read only
1111      BYPASS       1
========= ============ ====== ==========================================================

SRAM k of the fail and done fields is 0 and 1 for the loop buffer (channels 0 to 3,
then 4 to 7) and 2 + c for the timing-set SRAM of channel c. TEST_CTRL clears and the
instruction register selects IDCODE when ``trst_n`` is low or the TAP passes
Test-Logic-Reset. ``trst_n`` clears the TAP at once, without tck. The TAP leaves reset at
the second rising tck edge after ``trst_n`` rises. Hold TMS high until then.

Serializer outputs
~~~~~~~~~~~~~~~~~~

================= ==== ===== ============================================================
port              dir  width description
================= ==== ===== ============================================================
ser_drive         out  128   data mask, 16 slices per channel
ser_enable        out  128   driver enable mask
ser_strobe        out  128   compare strobe mask
ser_drive_rise    out  32    vernier of the last rising transition of ser_drive
ser_drive_fall    out  32    vernier of the last falling transition of ser_drive
ser_enable_rise   out  32
ser_enable_fall   out  32
ser_strobe_rise   out  32
ser_strobe_fall   out  32
================= ==== ===== ============================================================

All ``ser_`` outputs change only on clk_core and hold their values while a channel is
idle: enable and strobe masks zero, every vernier zero and the data mask at the level of
the last slice sent (zero after reset).

Scan
~~~~

============ ==== ===== ============================================================
port         dir  width description
============ ==== ===== ============================================================
scan_en      in   1     shift enable; acts only while the TAP's test mode bit is set
scan_in      in   10    chain inputs: chains 0 and 1 are the top's, 2 + 2p and 3 + 2p
                        those of partition p
scan_out     out  10    chain outputs; zero in the RTL, driven once chains are stitched
============ ==== ===== ============================================================

Test mode
~~~~~~~~~

Test mode (TEST_CTRL bit 0) is meant for scan at the 40 ns test clock, and the core runs
no pattern in it. The core acts on its own copy of the bit, which follows TEST_CTRL within
three core cycles and reads as BIST_STATUS bit 22, and "test mode" below means that copy.
While ``scan_en`` is low every register loads its functional input, and ``clk_axi`` and
``axi_phase`` run as in functional mode, so the AXI slave still answers. Handshakes,
responses, register contents and timing-set accesses are as in functional mode, and
writes to FILL_ADDR and CONTROL act as they do there. A START is refused, as "Requests
that meet" gives. The other differences are these:

============================== ==================================================================
case                           outcome in test mode
============================== ==================================================================
``axi_rst_n`` low              bypasses its synchronizer: AWREADY, WREADY, ARREADY, BVALID and
                               RVALID fall at once, without a ``clk_core`` edge, and every AXI
                               register returns to its reset value. ``axi_phase`` is low from
                               the next edge.
``axi_rst_n`` rising           no synchronizer delay. ``axi_phase`` is high again in the
                               cycle after the second ``clk_core`` edge that follows, and
                               the first request after it is taken normally, at the end of
                               that cycle.
``rst_core_n`` low             acts from the pin without its synchronizer. STICKY keeps the last
                               run's bits if the pin falls outside the setup and hold window of
                               a ``clk_core`` rising edge and stays low across at least one
                               rising edge.
``ser_`` outputs               carry no meaning. Shift leaves the sequencer and the output
                               registers in whatever state the last pattern loaded, and a capture
                               cycle can issue a vector to the ports.
============================== ==================================================================

A change of test mode, through TEST_CTRL or by ``trst_n``, changes neither ``clk_axi`` nor
``axi_phase``. A transaction in flight across the change therefore completes once, with
the right data, as in functional mode. The AXI master does nothing special across a
change of test mode and keeps following ``axi_phase``.

Only scan shift (test mode with ``scan_en`` high) clocks ``clk_axi`` on every ``clk_core``
edge. Test mode reaches the AXI clock gate through the shift enable alone, so ``scan_en``
must be low whenever test mode changes. Set test mode before raising ``scan_en``, and
lower ``scan_en`` before clearing test mode or pulsing ``trst_n``.

Register map
~~~~~~~~~~~~

All registers are on ``clk_axi`` and cleared by the AXI reset to the value given.
Reads of an unmapped address return zero with SLVERR; writes to one are ignored with
SLVERR. A write to a read-only register is answered OKAY and changes nothing. Bits
outside the fields read 0, and writes to them are ignored.

====== ============== ====== ========== =============================================================
offset name           access reset      fields
====== ============== ====== ========== =============================================================
0x00   CONTROL        W      --         bit 0 START, bit 1 STOP; reads zero
0x04   STATUS         R      0          bit 0 RUNNING, 1 DRAINING, 2 FILL_PARTIAL (a triple is
                                        incomplete), 3 TSM_BUSY, 4 BIST_RUNNING, 5 CORE_RESET
0x08   PERIOD         RW     16         bits 15:0 tester period in slices; a write that would
                                        leave a value below 16, after the byte strobes, is
                                        refused with SLVERR and leaves the register unchanged
0x0C   LOOP_START     RW     0          bits 7:0 first loop-buffer address of the loop
0x10   LOOP_END       RW     255        bits 7:0 last loop-buffer address of the loop
0x14   LOOP_COUNT     RW     0          bits 15:0 passes of the loop; 0 repeats until STOP
0x18   CHANNEL_EN     RW     0xFF       bit c enables channel c
0x1C   FILL_ADDR      RW     0          bits 7:0 loop-buffer address of the next streamed vector
0x20   TSM_ADDR       RW     0          bits 7:0 timing-set index, bits 10:8 channel
0x24   TSM_WDATA_LO   RW     0          bits 31:0 of the timing set to write
0x28   TSM_WDATA_HI   RW     0          bits 63:32 of the timing set to write
0x2C   TSM_COMMAND    W      --         bit 0 WRITE, bit 1 READ (WRITE wins if both); reads zero
0x30   TSM_RDATA_LO   R      0          bits 31:0 of the last timing set read
0x34   TSM_RDATA_HI   R      0          bits 63:32 of the last timing set read
0x38   STICKY         R      0          bits 7:0 clamp, 15:8 widen, 23:16 vernier conflict,
                                        31:24 strobe cut, bit c of each field for channel c
0x3C   ERROR          RW1C   0          bit 0 TSM_RANGE, 1 START_REFUSED, 2 TSM_REFUSED,
                                        3 TSM_ABORTED, 4 BIST_REFUSED
0x40   BIST_RESULT    R      0          bits 9:0 fail, 25:16 done (SRAM numbering as the TAP's)
0x44   ID             R      0x1F0A8001
====== ============== ====== ========== =============================================================

The core takes copies of PERIOD, LOOP_START, LOOP_END, LOOP_COUNT and CHANNEL_EN at an
accepted START. Writes to them while running are stored at once and take effect at the
next accepted START. BIST_RESULT and the TAP's BIST_STATUS show the same flags. What
STICKY reads after an AXI reset is given in "STICKY".

STICKY
~~~~~~

STICKY shows the sticky bits of the channels enabled in the run, so it describes the
current or the last run. An accepted START clears it, and it reads 0 until the new run's
channels set bits. A refused START leaves it as it was.

A core reset clears the channels' bits, but STICKY keeps the bits of the last run before
the reset until the next accepted START. In functional mode this holds on either
``axi_phase`` alignment and whatever core cycle the reset pin falls in. It holds after the
reset has been released and through any number of STARTs refused in the meantime (during
BIST or in test mode). A START that reaches the core while the core reset is asserted
leaves STICKY as it is, because the reset has priority. In test mode the core reset acts
from its pin, and STICKY is kept under the condition given in "Test mode". This is the
behaviour of release 1.2, and both grades keep it. In releases 1.0.1 and 1.1 a START
refused after a core reset makes STICKY read 0, and on one of the two ``axi_phase``
alignments a core reset alone already does.

An AXI reset clears STICKY, which reads 0 while the reset lasts, with or without a core
reset. What STICKY reads after the AXI reset differs between the grades. The 2.2 Gb/s
grade (release 1.2) lets STICKY follow the channels again as soon as the reset ends, and
release 2.0 of the 2.5 Gb/s grade does the same. In release 2.1 of the 2.5 Gb/s grade
STICKY reads 0 from the AXI reset until the next accepted START, and from that START on
it follows the channels as before.

========================================= ===================================== =====================================
case                                      2.2 Gb/s grade (release 1.2)          2.5 Gb/s grade (release 2.1)
========================================= ===================================== =====================================
AXI reset alone, pattern stopped          the last run's bits again once the    0 until the next accepted START
                                          reset ends
AXI reset alone while a run is under way  the run stops and drains, and         the run stops and drains, and
                                          STICKY shows the channels' bits       STICKY reads 0 through the drain
                                          again once the reset ends             and after it, until the next
                                                                                accepted START
AXI reset during a core reset, or between 0 until the next run sets bits,       0 until the next accepted START
a core reset and the next accepted START  because the core reset cleared the
                                          channels' bits
START refused after the AXI reset         no change                             no change, STICKY stays 0
START accepted after the AXI reset        STICKY is cleared and follows the     STICKY is cleared and follows the
                                          new run's channels                    new run's channels
========================================= ===================================== =====================================

Timing-set access
~~~~~~~~~~~~~~~~~

A write to TSM_COMMAND starts one access to the SRAM of channel TSM_ADDR[10:8] at set
TSM_ADDR[7:0]. The write response is held until the access ends. The bridge captures
the address and data when it takes the command, so later register writes do not change
an access in flight. The response is:

============================================================== ======== ===============
case                                                           response ERROR bit
============================================================== ======== ===============
access done                                                    OKAY     --
WRITE with any coarse field above 16 x W                       SLVERR   TSM_RANGE
pattern running or draining, or BIST running                   SLVERR   TSM_REFUSED
core reset asserted before or during the access                SLVERR   TSM_ABORTED
============================================================== ======== ===============

A READ that ends with OKAY loads TSM_RDATA_LO and TSM_RDATA_HI.

BIST run
~~~~~~~~

A BIST run that is accepted holds the core for a fixed number of core cycles, whatever
the clock period. We count rising clk_core edges from the rising tck edge at which the
TAP leaves Update-DR with TEST_CTRL selected and loads the start bit, so edge 1 is the
first clk_core edge after it. A whole March then shows at the ports as follows:

============== ===============================================================
clk_core edge  event at the ports
============== ===============================================================
3              ``vec_ready`` is held low, and the run is accepted
4 or 5         STATUS.BIST_RUNNING reads 1
2585 or 2586   BIST_RESULT reads all ten done bits set
2590 or 2591   STATUS.BIST_RUNNING reads 0
2590           ``vec_ready`` is high again, if ``vec_valid`` is high
============== ===============================================================

STATUS and BIST_RESULT load the core's flags only at the core edges that end a cycle
with ``axi_phase`` low, so they see each change at one of two edges, depending on the
alignment of ``axi_phase``. ``vec_ready`` has no such step. If ``vec_valid`` is low when
the run ends, ``vec_ready`` stays low and rises as in any stopped design, once a word is
offered and the loop-buffer gate has opened.

The 2590 edges to ``vec_ready`` are the sum of these parts:

============ ====== ===============================================================
edges        cycles part
============ ====== ===============================================================
1 to 2       2      start synchronizer, two flops on clk_core
3            1      accept, which sets the run flag
4 to 6       3      BIST root gate opens (enable register, flop beside the gate and
                    gate), and its first edge pulses ``bist_clear``
7 to 10      4      memory enables low before ``bist_mode`` rises
11 to 14     4      memory enables low after ``bist_mode`` rises
15           1      March set-up
16 to 2575   2560   March C-, 10 operations for each of the 256 addresses
2576 to 2579 4      memory enables low before the done pulse (``bist_last``)
2580         1      step into the exit sequence
2581 to 2584 4      memory enables low before ``bist_mode`` falls
2585 to 2588 4      memory enables low after ``bist_mode`` falls
2589         1      the run flag clears
2590         1      ``vec_ready`` register
total        2590
============ ====== ===============================================================

The March's six elements take 1, 2, 2, 2, 2 and 1 operations at each address, one
operation a cycle. The done pulse reaches the loop buffer's collars at edge 2582 and the
partitions' collars at edge 2584, which gives the BIST_RESULT edges above. The TAP's
BIST_STATUS takes the done bits and the running bit through two-flop synchronizers on
tck, so a Capture-DR reads a change from the third rising tck edge after it (the fourth
when the first flop misses it).

The start bit is asynchronous to clk_core. When its update falls in the setup and hold
window of the synchronizer's first flop, that flop may take it only at edge 2, and every
edge above then comes one later. A run therefore ends with ``vec_ready`` high at edge
2590 or 2591 after the update, about 16.6 us at 6.4 ns and 18.8 us at 7.272 ns, and a run
that is shorter or longer is an error. An abort (start bit cleared or ``trst_n``)
ends the run earlier through the exit sequence, and its length depends on where the
March stood.

Requests that meet
~~~~~~~~~~~~~~~~~~

========================================= ===============================================================
case                                      outcome
========================================= ===============================================================
START accepted while stopped              With b the first core cycle in which BVALID of the START write
                                          is high, stream words are still taken in cycles b+1 and b+2,
                                          vec_ready is low from b+3, the first vector issues in cycle
                                          b+10 and its first slice is on the ``ser_`` ports in cycle b+19
START while a stream vector is being      START waits until that loop-buffer write and any timing-set
written or a timing-set access is in      access have ended, then the run starts. The first vector and
flight                                    its first slice come later than in the row above by the cycles
                                          of that wait
START while BIST runs                     refused: START_REFUSED is set and nothing starts
START while running or draining           ignored
STOP while stopped                        ignored
stream words while running, draining,     not taken (vec_ready low)
or in BIST
timing-set access while running,          SLVERR and TSM_REFUSED; the SRAM is not touched
draining or in BIST
BIST start (TAP) while running, draining, refused: the TAP's refused bit and BIST_REFUSED are set
a stream vector pending, a timing-set
access in flight, or in the same core
cycle as a START
BIST start while stopped and idle         accepted; the March runs on all ten SRAMs and leaves their
                                          contents undefined
BIST start bit cleared mid-March, or      BIST aborts with the SRAM enable sequence of an exit; the done
trst_n low                                flags of SRAMs not finished stay low
CHANNEL_EN written while running          stored; the run goes on with the channels latched at START
AXI read and write valid together         taken in the order given in "AXI4-Lite"
START in test mode while stopped          refused: START_REFUSED is set and nothing starts. The run
                                          settings, STICKY and the gates are untouched.
START in test mode while running or       ignored, as in functional mode, and no ERROR bit is set
draining
test mode first seen while a START waits  the core returns to stopped without a drain
for an access (WAIT_ACCESS)
test mode first seen while the gates      the run stops and drains as for STOP, and the gates close
open, in the start preparation or while   after the drain
running (WAKE, PREP, RUN)
test mode first seen while draining       the drain goes on to its end
(DRAIN)
test mode cleared                         the core stays stopped until the next START
``rst_core_n`` pulsed in test mode        test mode stays seen through the reset and after its release,
                                          because the core's copy of the bit is cleared only by the
                                          TAP's reset. A START in the first cycle after the release is
                                          refused.
========================================= ===============================================================

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

=============== ===================================================================================
reset           effect
=============== ===================================================================================
rst_core_n      The pattern stops at once with no drain. The pipeline, the pending tails and the
                stream packer are cleared, every ``ser_`` output goes idle (data mask 0), every
                root gate closes and every SRAM enable falls. AXI registers keep their values,
                and STICKY keeps the last run's bits until the next accepted START (see
                "STICKY"). An access in flight ends with SLVERR and TSM_ABORTED. vec_ready
                stays low until the reset has been released for one cycle.
axi_rst_n       Every AXI register returns to its reset value and the slave accepts nothing. The
                core stops as for STOP, with drain, from its own copies. An access that the
                bridge has not started is dropped. One that has started runs to its end, its
                acknowledge is discarded, and no new access is taken until it has ended.
                STICKY reads 0 while the reset lasts. After it, STICKY follows the channels
                in the 2.2 Gb/s grade and reads 0 until the next accepted START in release
                2.1 of the 2.5 Gb/s grade (see "STICKY").
trst_n          The TAP and TEST_CTRL clear, so test mode ends and a BIST run aborts. Nothing
                else changes.
=============== ===================================================================================

The first access after each reset is released is taken normally: one stream word, one
AXI transaction, or one TAP shift that starts once the TAP has left reset (see "TAP").

Partition ``fmt_part``
----------------------

Every port is timed against ``clk_core``, which arrives from the top's root gate for the
partition. Inputs are captured in registers beside the pins; outputs come straight from
registers. Channel ch of the partition uses the low half of each two-channel field for
ch 0 and the high half for ch 1. The top's channel c is partition c/2, channel c mod 2.

=============== ==== ===== ==================================================================
port            dir  width description
=============== ==== ===== ==================================================================
clk_core        in   1     partition clock
rst_core_n      in   1     core reset, already synchronized at the top
cyc_start       in   1     one-cycle pulse at a run start: clears pipeline, tails, sticky bits
cyc_valid       in   1     a tester cycle starts in this core cycle on both channels
cyc_phase       in   4     slice of the core cycle at which it starts
cyc_vector      in   24    channel 0 bits 11:0, channel 1 bits 23:12, fields as the stream's
cyc_active      in   2     channel runs or drains; low gives idle masks and stops its clock
tsm_req         in   1     one-cycle request for a timing-set access
tsm_write       in   1     write (1) or read (0)
tsm_channel     in   1     channel of the access
tsm_addr        in   8     timing-set index
tsm_wdata       in   64    timing set to write
tsm_ack         out  1     one-cycle acknowledge of the access
tsm_rdata       out  64    read data, valid with tsm_ack and held until the next ack
bist_mode       in   1     drives A_BIST_EN of both SRAMs
bist_men        in   1     BIST memory enable
bist_wen        in   1     BIST write
bist_ren        in   1     BIST read
bist_addr       in   8     BIST address
bist_data       in   1     background bit, written to all 64 bits
bist_check      in   1     compare the data read by this command
bist_expect     in   1     expected bit for that compare
bist_clear      in   1     clears both fail and done flags
bist_last       in   1     end of the March; sets done for each SRAM whose collar compared
bist_fail       out  2     sticky fail flag for each SRAM
bist_done       out  2     done flag for each SRAM
status_clamp    out  2     sticky: an edge was clamped to the last slice of its window
status_widen    out  2     sticky: a pulse shorter than one slice was widened
status_conflict out  2     sticky: a vernier code was lost (see the vernier rule)
status_cut      out  2     sticky: a strobe was cut by a later vector's data takeover
ser_drive       out  32
ser_enable      out  32
ser_strobe      out  32
ser_drive_rise  out  8
ser_drive_fall  out  8
ser_enable_rise out  8
ser_enable_fall out  8
ser_strobe_rise out  8
ser_strobe_fall out  8
scan_mode       in   1     test mode: clock-gate test enables follow scan_en
scan_en         in   1     shift enable
scan_in         in   2     chain inputs
scan_out        out  2     chain outputs; zero in the RTL
=============== ==== ===== ==================================================================

The ``bist_`` command fields take the same path through the partition to both SRAMs, so
``bist_mode`` and the memory enables keep the relation that the top gives them. A cycle
in which ``cyc_valid`` is high on the ports shows its first slice on the ``ser_`` ports
six cycles later. ``tsm_req`` arrives only while ``cyc_active`` is zero and no BIST runs.
A command on the ``bist_`` ports shows its effect on ``bist_fail`` and ``bist_done`` four
cycles later. ``tsm_rdata`` is zero after a core reset until the first read ends. The
partition writes ``tsm_wdata`` as given, because the coarse range is checked at the top,
and a larger coarse slice is clamped as for any unchecked contents.

A channel whose ``cyc_active`` bit is low in a cycle of the ports takes no vector in that
cycle and drops its pending tails, so the ``ser_`` outputs of that cycle show idle masks
for it, with the data mask at the level of the last slice sent. The bit may fall and rise
again in mid-run, and the channel then goes on from idle masks without a start.

A ``cyc_start`` acts at its own cycle of the ports. The ``ser_`` outputs of that cycle and
of every later one show nothing of the vectors before it, while the cycles before it are
sent as usual, and a vector in the same cycle as ``cyc_start`` belongs to the new run. At
the top a start always follows a full drain, so there is no tail left to clear, but the
partition does not rely on it. The ``status_`` bits of a vector are set by the time its
first slice is on the ``ser_`` ports. ``cyc_start`` clears them by the time its own cycle
reaches the ``ser_`` ports, and a vector that came up to three cycles before it may still
set bits after the clear.
