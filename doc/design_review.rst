Northwich-FMT design review
===========================

The plan was reviewed against the requirements before design work, and each finding
below was shown with a failing case and fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 34 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - With the pattern stopped, a stream fill, a timing-set write to a partition whose
       two channels are disabled, or a BIST run meets a closed root gate and an SRAM
       whose memory enable is low. The writes are lost, BIST reports ten passes from
       collars that were never clocked, and gates without a test enable stop scan shift.
     - Idle is the pattern stopped with no access pending. An access opens the gates and
       the memory enable that it needs, and ``vec_ready`` and the acknowledge wait for
       the three-cycle wake. BIST opens every SRAM branch, and each collar returns a
       done flag. Every gate's test enable follows ``scan_en`` in test mode.
     - two_partitions, bist, BIST simulation through the TAP with a stuck bit in each
       SRAM in turn, scan shift simulation
   * - R2
     - high
     - Channel 2 drives at period 16 and is disabled while running, or ``axi_rst_n`` is
       asserted mid-pattern. The gate closes three cycles later with 0xFFFF left in the
       enable mask, so the pin stays driven, and enabling the channel again replays
       stale vectors.
     - Period, loop and channel enables are copied at START, and writes made while
       running act at the next START. An AXI reset stops the core from its own copies.
       STOP and disable drain and present idle masks before the gate closes. START
       clears the pipeline and the pending tails.
     - control, edges, reset_axi
   * - R3
     - high
     - A BIST start from the TAP switches A_BIST_EN on all ten SRAMs at any point of a
       core cycle while the loop buffer is read every cycle. The kit model muxes the
       memory clock with that pin, which gives a runt clock and corrupt vectors.
       ``trst_n`` during the March does the same on exit.
     - The start bit is synchronized into clk_core and refused unless the pattern is
       stopped with no access pending. A_BIST_EN comes from a register, both ports'
       memory enables are low for a cycle before and after each switch on entry, exit
       and abort, and both SRAM clock pins come from one gated branch.
     - bist, timing (``mbist`` mode at both corners)
   * - R4
     - high
     - Surround by complement at period 16 with drive 1 then drive 0 needs a rise at
       slice 0, a fall at slice 4 and a rise at slice 12 in one cycle, and a mask sends
       one rise code per cycle.
     - A code belongs to the last transition of its direction in the cycle, and earlier
       ones fall on slice boundaries. The complement starts at the tester-cycle start
       with no vernier. The conflict bit is set only when an earlier transition needed a
       code of its own.
     - workload (every vernier against the model, no conflict bit), edges (a case
       that sets it)
   * - R5
     - medium
     - With a window of 3 core cycles (64 slices), a strobe close at coarse 58 lands
       past the window whenever the phase is above 5. The close is lost and the strobe
       stays open into later vectors without bound.
     - Coarse slices are limited to 16 x ``MERGE_WINDOW``, checked when a timing set is
       written (SLVERR and a status bit). Contents that never passed the check are
       clamped to the window's last slice, which sets a sticky bit.
     - control (coarse 49 refused), edges (coarse 48 at phase 15 in slice 63), bist (a run
       after BIST without reloading stays bounded)
   * - R6
     - medium
     - A strobe window of 341 ps inside one slice, or an RZ pulse with its data and
       return edges in one slice, gives an empty mask and no status.
     - A pulse shorter than one slice closes in the next slice with its own vernier and
       sets the widen bit.
     - edges
   * - R7
     - medium
     - ``rst_core_n`` asserted two cycles into a timing-set read clears the bridge, and
       the AXI master waits for a response that never comes. An AXI reset during a write
       can let the bridge write set 0 with zeros. An asynchronous clear of the divider
       can leave a runt clk_axi pulse.
     - An access in flight at a core reset ends with SLVERR. The bridge captures address
       and data when it takes a request, and an AXI reset drops a request that has not
       started. The divider is cleared synchronously, and a core reset leaves clk_axi
       running.
     - reset_core, reset_axi (each reset alone in mid-traffic, then an access in the
       first cycle after it ends)
   * - R8
     - high
     - ``axi_phase`` toggles every core cycle. Held to the 6.5 ns AXI budget it must
       leave within 0.55 ns of the master's edge, about 0.2 ns short even with balanced
       clocks.
     - ``axi_phase`` is a core-clock output with the vector stream's 3.6 ns budget.
     - timing (the port in ``func`` and ``mbist``), sdc
   * - R9
     - medium
     - With the top's registers balanced to the partitions, the divider is clocked near
       4.6 ns, and the AXI branch after it (about 1.8 ns) arrives at 6.3 to 6.6 ns,
       over the 5.1 ns insertion limit.
     - The divider is clocked from an early tap near the west edge (about 2.8 ns), and
       the AXI branch has its own row in the insertion budget.
     - insertion delay (clk_core and clk_axi sinks apart, flat, slow corner)
   * - R10
     - medium
     - An IR split of 1.0% for the top and 0.6% for a partition at 1x gives exactly 2.00%
       at 1.25x. Nothing is left for the feed from the top's TopMetal2 into the
       partitions' TopMetal1 pins, which neither level's analysis covers.
     - The top gets 0.9% and a partition 0.5% at 1x, which is 1.75% at 1.25x.
     - ir at both levels, summed at 1.25x
   * - R11
     - medium
     - Four partitions of 900,000 um2 and 341,700 um2 of top instances in a 4,930 by
       1,590 um core is 50.3%, and a 1,200 by 750 um partition with its core inset
       inside that outline is over 52%.
     - The partition core is sized at 52% on whole rows with the inset outside it, and
       the top core at 50% from those outlines. Both are fixed again from the first
       synthesis.
     - floorplan check (both utilizations), placement

A second reading of the plan found six more cases. Each was taken into the plan, and the
specification now states the rule that closes it.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 34 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - high
     - A strobe that is still open when the next vector's data edge sets the data mask to
       that vector's expected level judges the pin against the wrong level.
     - Strobe cut. A later vector's data takeover forces an earlier strobe low until a
       later strobe takes over the strobe mask. The fall has vernier 0 and sets the cut
       bit.
     - edges, random
   * - S2
     - high
     - With a tester period longer than the window (above 64 slices), the enable of a
       driving vector must fall at its drive-off edge inside the window, and the pin is
       undriven for the rest of the tester cycle.
     - Drive hold (timing-set bit 62). The enable has no fall and holds at 1 until a
       vector that does not drive turns it off at its drive-off edge.
     - edges, random
   * - S3
     - high
     - An asynchronous reset assertion clears address and enable registers at any point
       of a cycle, inside an SRAM's setup window, which corrupts the word being written,
       and it can clear a request that is half captured.
     - Reset assertion is synchronized to clk_core. One cycle before the registers
       clear, new requests are blocked and every memory enable is held low.
     - reset_core, reset_axi
   * - S4
     - high
     - Nothing locks out stream fills, timing-set accesses or START once BIST runs, so
       they reach the SRAMs in the middle of the March.
     - From BIST acceptance until its exit sequence ends, ``vec_ready`` is low,
       timing-set accesses get SLVERR, and START is refused with a status bit. A BIST
       start in the same core cycle as a START is refused.
     - bist (a BIST start swept across 48 offsets around a START, some in the same core cycle)
   * - S5
     - medium
     - A pulse that opens and closes in the window's last slice (phase 15, coarse 48 on
       both edges) is widened into a slice that the window does not have, so it never
       closes.
     - The window keeps slice 64 (slice 0 of the core cycle after the window) for a
       widened close.
     - edges
   * - S6
     - medium
     - A timing-set access started before an AXI reset completes after it, and its
       acknowledge answers the first request made after the reset.
     - After an AXI reset a started access runs to its end with its acknowledge
       discarded, and the bridge takes no new access until it has ended.
     - reset_axi

The change for release 1.1, which keeps the core from running a pattern in test mode, was
reviewed in the same way against the requirements, the released RTL and documents and
the sign-off configuration. Each finding was checked against the RTL, and release 1.1
carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 34 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - E1
     - high
     - In test mode ``clk_axi`` is ``clk_core`` while the divider keeps running, and a
       CONTROL write reaches the core only when ``axi_phase`` is high in the first cycle
       of its response. A START written on the other alignment never reaches the
       sequencer and is answered OKAY with no ERROR bit, so a test that expects the bit
       on every START fails on half of them.
     - A CONTROL write in test mode acts only if ``axi_phase`` is high in the first core
       cycle in which BVALID is high, as a FILL_ADDR write does there, and is otherwise
       answered OKAY with no effect.
     - test_mode (START in test mode on both ``axi_phase`` alignments)
   * - E2
     - medium
     - Test mode entered while running starts the 32-cycle drain, and a START in that
       drain is ignored without an ERROR bit, as every START while draining is. From
       WAIT_ACCESS the stop returns to stopped with no drain at all. The change as first
       drawn promised a refusal and a drain in both cases.
     - START in test mode is refused with START_REFUSED only while stopped, and ignored
       while running or draining. WAIT_ACCESS stops without a drain. The interface gives
       the outcome for test mode in every run state.
     - test_mode (test mode entered in WAIT_ACCESS, WAKE, PREP, RUN and DRAIN, and a
       START in the drain that follows)
   * - E3
     - medium
     - In test mode a core reset bypasses its own synchronizer and also clears the one
       that makes ``test_mode_core``, so the core sees no test mode for two cycles after
       the release. A START written during the reset reaches the sequencer in the first
       cycle after it and starts a run although test mode is set.
     - The test-mode synchronizer is cleared by the TAP's reset. Its input is low
       whenever that reset ends, so the release needs no synchronizing.
     - test_mode_reset (a core reset in test mode, START in the first cycle after its
       release)
   * - E4
     - medium
     - The top's mutants stand at 26 of 30, on the bar, and the change draws the
       sequencer's mutants again. If the settings load or the STICKY clear kept its own
       copy of the start condition, a mutant that drops test mode from it would show
       only in STICKY, which no planned test read, and one such survivor fails the mutation
       check.
     - One accept term drives the state change, the settings load and the STICKY clear.
       A test reads STICKY after a refused START, and the mutants are drawn from the
       patched RTL.
     - mutation check of the ECO's configuration (``signoff/fmt_top_eco.toml``);
       test_mode (STICKY read after a refused START that follows a run with sticky
       bits and a rewrite of CHANNEL_EN)
   * - E5
     - medium
     - Shift leaves the sequencer and the output registers in whatever state the last
       pattern loaded, for example RUN with ``test_mode_core`` loaded low. The capture
       cycle then issues a vector to the ``ser_`` ports in test mode, and if test mode
       is cleared without a reset the core runs on from scan data.
     - The ``ser_`` outputs carry no meaning in test mode. The test procedure ends scan
       with a pulse on ``rst_core_n`` and ``axi_rst_n`` while test mode is set, and
       clears test mode after it.
     - integration notes, section "Test mode and scan"; test_mode_reset (end-of-scan
       reset, test mode cleared, START in the first cycle after)

The change for release 1.2, which keeps STICKY through a core reset and a refused START,
was reviewed in the same way by reading, against the requirements, the RTL of release
1.0.1 with release 1.1's patch, the interface and specification, and release 1.1's ECO
record, build rules and sign-off configuration. No simulation was run for the review.
Both findings were checked against the RTL, and release 1.2 carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 34 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - high
     - In functional mode the synchronized core reset falls just after a clk_core edge
       and clears the sequencer's sticky mask at once, so the STICKY bus is 0 in that
       cycle, while the freeze flag sets only at the next edge. When that cycle has
       ``axi_phase`` low, STICKY loads the 0 at the edge at which the flag sets, and the
       freeze then holds it, so on one of the two alignments a plain core reset loses
       the last run's bits.
       The bench of release 1.1 asserts the reset on one alignment only, and passes.
       Moving only the freeze's release to the accept term, as first planned, cannot
       bring the bits back.
     - STICKY's load is held while the core reset is low as well as while the freeze
       flag is set, so the hold starts after the same edge as the mask's clear. Only
       the sequencer's accept term (``start_accepted``) ends the freeze, so a refused
       START leaves it on. The hold needs one gate, so the ECO keeps placement but is
       not metal-only.
     - run reset_core of the twice-patched bench (core reset at four consecutive cycle
       offsets in functional mode and on both alignments in test mode, STICKY read
       after each) and fault eco2_view_load_not_held_in_core_reset of
       ``signoff/fmt_top_eco2.toml``. For the freeze's end: runs reset_core (STARTs
       refused in test mode and during BIST) and test_mode_reset, and fault
       eco2_freeze_released_by_any_start
   * - S2
     - high
     - The build rules of release 1.1 apply its patches to one copy, which 1.1's design
       file, resynthesized reference and ECO stage all read. Applying 1.2's patches
       there would make 1.1's RTL and equivalence checks compare 1.1's netlist with
       1.2's RTL, run the new STICKY reads against 1.1, and write 1.2's ECO stage over
       1.1's routed database, which is where 1.2 starts.
     - Release 1.2 has its own source copy (``build/eco2/src``, 1.1's patches and then
       1.2's), build root (``build/eco2``), design file (``designs/fmt_top_eco2.json``),
       reference netlist (``build/eco2/fmt_top/synth.v``) and configuration
       (``signoff/fmt_top_eco2.toml``). Its [frozen] table starts at release 1.1's
       routed top, and it carries 1.1's reset crossing of the test-mode synchronizer.
     - release run, which signs off fmt_part, fmt_top, fmt_top_eco and fmt_top_eco2

The 2.5 Gb/s grade (release 2.0), with the core clock at 156.25 MHz, was reviewed in the
same way by reading. The reading took the requirements, the grade's plan and both grades'
limits, and the released README, specification, sign-off settings, constraints, design
files, risk and power records, the bench with its build rules, the activity script and
the RTL's constants. Nothing was run for the review. Each finding was checked against
the files it names, and the grade's plan and limits carry the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 34 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - G1
     - high
     - Release 1.2's top reads 0.787% IR drop at 1x in sign-off, against its 0.9% share.
       Full load grows with the clock by 7.272 / 6.4 = 1.136, so the same grid reads
       about 0.894%, and any repeater or upsizing that closure adds takes the top over
       its share. The partition uses only 0.105% of its 0.5%.
     - The grade's shares at 1x are 1.1% for the top and 0.3% for a partition, which is
       1.4% in all as before and 1.75% at 1.25x. The grade's limits hold them.
     - ir of the sign-off command at ``fmt_part_2g5`` and ``fmt_top_2g5``; the own IR
       check on the grade's layout (``make grade-check-ir``), which sums both levels at
       1.25 times the grade's full load
   * - G2
     - high
     - The 2.2 Gb/s grade's top settings name ``fmt_part``'s views in that grade's build
       root and its 7.272 ns constraints, and their ``*`` port entry asks for 2.9 ns in,
       which is 40% of the period only at 7.272 ns. A grade top that included them, or
       copied them with their paths, would time against release 1.2's partition, which
       misses 6.4 ns inside by about 0.07 ns, and the top does not time paths inside a
       block.
     - The grade has top settings of its own that include none of the 2.2 Gb/s grade's,
       and one SDC a mode a level written for 6.4 ns. The grade's top names the grade's
       partition views in the grade's build root.
     - constraints in ``constraints/2g5``; the top's [[macro]] views from
       ``build/2g5/fmt_part`` in ``signoff/fmt_top_2g5.toml``; sign-off of
       ``fmt_part_2g5`` and ``fmt_top_2g5``; flat timing over both grade levels
       (``make grade-check-flat-timing``)
   * - G3
     - high
     - The own checks' build rules default the activity and bench period to 7.272 ns.
       Only the sign-off command's bench takes the new period, from the design file, so
       the own full-load, idle and two-partition runs would run at the old clock. Full
       load would read about 12% low and the own IR at 1.25x would be too kind, while
       the idle and two-partition ratios would hide it.
     - The own checks take the period from the grade's constraints, and a power check
       whose activity window ran at another period than the constraints' clk_core
       fails.
     - the grade's power check on an activity window run at 7.272 ns, which must fail
       (``runs/release-2.0-power-period.rst``); own power and IR checks on the grade's
       layout
   * - G4
     - high
     - The run ``bist`` sweeps a START across a BIST start at core-cycle offsets 32 to 43
       after a TEST_CTRL scan on ``tck``, which is fixed in nanoseconds. At 6.4 ns the
       two meet about five cycles later (seven as the grade's bench measured), so the
       sweep can miss the collision and still
       pass, because each offset then has one winner anyway.
     - The grade's bench patch, its only bench change, derives the window from the
       period (exactly 32 to 43 at 7.272 ns) and fails a ``tck`` phase whose sweep never
       sees both outcomes. It is run once on release 1.2 at 7.272 ns, where it must
       change nothing, and what it finds there is listed.
     - run ``bist`` with ``grade/bench-2g5.patch`` at 6.4 ns, the same run with the
       window left at 32 to 43 to see the new check fail, and the patched run once on
       release 1.2 at 7.272 ns (``runs/release-2.0-bench.rst``)
   * - G5
     - medium
     - The grade promises to drop into release 1.2's place, with its ports, pin order,
       outline and supply taps, and the mask budget rests on the abutting serializers.
       Its limits hold only a maximum die area, so a reshaped outline or moved ``ser_``
       pins would pass.
     - ``fmt_top_2g5`` has a [frozen] table that starts at release 1.2's routed top and
       keeps ports, pins, pin order and outline, and ``fmt_part_2g5`` one that starts at
       the released partition and keeps ports and outline. Every signal pin is taken
       from those layouts, and the supply taps are release 1.2's coordinates.
     - frozen of sign-off at both grade levels (the [frozen] tables of
       ``signoff/fmt_top_2g5.toml`` and ``signoff/fmt_part_2g5.toml``); the released
       pins in the grade's layout settings (``pins(released)``)

The same reading found the new periods, the port budgets and the figures derived from
them, the bounds on the ``tck`` crossings, clock insertion, the port skew, the throughput
goal, and the bench's watchdogs and test clock sound for the grade. The loop-buffer SRAM
read, whose estimate falls below zero at 6.4 ns, is left to the grade's placed paths.

Release 2.1, which gives the 2.5 Gb/s grade spare cells at both levels and proves them
with a metal-only ECO of its top that makes an AXI reset clear STICKY, was reviewed in the
same way by reading. The reading took the requirements, the release's plan, the released
README, specification and interface, the RTL of ``sequencer`` and ``axi_regs``, the
grade's flow and sign-off settings, the scripts of the own checks and the sign-off
command's help. Nothing was run for the review. Each finding was found by reading and
checked against the lines it names, and the release's plan carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 34 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - Two spare flops an island, with their clock pins tied low, would add about 195
       register clock pins that no clock reaches. The flow's constraint check after
       global placement stops on unclocked registers, the insertion check fails on
       sinks without a clock, the capture check has no RTL register to pair them with,
       and a fixed flop stops the clock tree builder.
     - The spare mix holds no flop. A fix that needs a new register is not metal-only on
       this base, and the specification says so (section "Spare cells").
     - the grade's flow stages, check-insertion and check-capture on the spare base at
       both levels (``fmt_part_2g5`` and ``fmt_top_2g5``)
   * - R2
     - high
     - The plan had a run go on through an AXI reset alone. The sequencer's stop request
       includes the AXI reset, and the specification and interface have the core stop
       with a drain, so a bench case written from the plan would wait for vectors that
       never come.
     - A run under way at an AXI reset alone stops and drains as before, and STICKY
       reads 0 through the drain and after it, until the next accepted START.
     - release 2.1's bench: an AXI reset alone in mid-run with STICKY read during and
       after the drain, then a refused and an accepted START
   * - R3
     - high
     - The fix stores the complement of the freeze flag in its existing flop, which keeps
       its synthesis name because the ECO keeps placement and base layers. The capture
       check takes each flop's polarity from its name, so it would load and compare the
       flag uninverted and fail on the shipped top in every pattern with ``axi_phase``
       low.
     - The ECO writes the list of flops whose stored value it inverts beside its
       netlist, and the capture check takes their polarity from that list.
     - check-capture on the ECO top (``fmt_top_2g5_eco``), and the same check seen to
       fail once without the list
   * - R4
     - medium
     - About 110 spare cells in islands fixed on a grid before global placement give a
       pitch near 570 um over the top's 2.8 mm2 of free core. A control unit that the
       placer puts down later then lands 200 to 400 um from its nearest island, where
       the plan asked for 100 um.
     - The spares are added right after global placement, with their inputs tied and
       dont_touch. At the top each control unit gets an island beside its placed
       registers, and the partition keeps a grid over its placed channel logic.
     - record of the largest distance from each control unit's cells to its nearest
       island, and layout pictures with the islands marked
   * - R5
     - medium
     - Some surviving mutants can neither be killed at the ports nor be proved equal as a
       module. A channel's gate enable held high loads registers in cycles where the
       original holds them, with no difference at the outputs, and the top never drives
       ``edge_start`` low in the way the mutant does. The plan offered only a test or a
       proof.
     - Such a survivor is listed by name with its reason.
     - mutant record at the grade's configurations, each survivor with the test that
       kills it, its proof of equivalence or its reason

The same reading found these sound: the gate-level form of the fix (one spare inverter,
no new clock sink, within the placement, base-layer and clock-tree keeps), its behaviour
at power-up, at a core reset alone, at a refused START, in BIST, in test mode and at the
end-of-scan resets, the share of gated flops without spare flops, the cell limits (read
on the synthesized netlist), the leakage, power and IR shares, CI with a seventh
configuration (estimated near 21 minutes), the ``bist`` change landing only in release
2.1's copy, and the partition's pins and pin order among its keeps, since they were
taken from release 1.0.1's routed layout.

The design departs from the plan as it was read in two points. The freeze flag's flop
(``sg13g2_sdfrbpq_1``) has no inverted output, so the ECO stores the flag's complement
and moves the flag's loads instead of taking the flop's other output (specification,
section "Release 2.1"). One tie cell an island would drive all 31 of its inputs, past the
kit's fanout limit of 8, so each island has four (specification, section "Spare cells").
