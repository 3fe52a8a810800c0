Scan capture and BIST abort on the final netlists
=================================================

Until now the scan simulation showed that all ten chains shift with their recorded
lengths, but not that a scan flop captures what its logic computes, and the BIST
simulation never stopped a March before its end. Both are now simulated on the final
netlists of both levels (the top with its four partitions), through the TAP, on the
layouts built for commit f8eb2d4. The scripts are at commit feb597d.

Capture
-------

``make check-capture`` puts the design into test mode through TEST_CTRL, as
``check-scan`` does, and then runs 32 random patterns at the 40 ns test clock. Each
pattern is shifted into all ten chains, ``scan_en`` falls for one capture clock, and the
chains are unloaded while the next pattern goes in. The capture cycle is the usual one:
inputs forced in the low phase, outputs measured just before the edge, then the clock
(*Tessent scan ATPG(2) ATPG basic flow*, section "procedure 文件", the test procedure
file).

The expected state comes from the RTL, not from the netlist. Each scan flop is paired by
name with its RTL register bit (``u_channel0.timing_set[63]$_DFF_PN0_`` with
``u_part0.u_channel0.timing_set[63]`` for partition 0), the RTL registers are written with
the bits that the chains hold, one clock is given, and the registers are read back. The
netlist's unloaded bits must equal them, flop by flop. Registers that reset to 1 sit in
scan cells that can only be cleared, so their flops hold the complement (98 in the
partition, 23 at the top). The pairing takes that from the name, and any register whose
RTL width differs from the number of flops paired with it stops the run.

The SRAMs are not scanned. During the capture clock every SRAM's read-data pins are held
at a random word of the pattern, the same in both models, so the registers at the SRAM
pins capture known data. Nothing captures the SRAM inputs (address, data, enables), so
that side is left to BIST and the bench.

========================================================= ===================
figure                                                    result
========================================================= ===================
patterns (seed 1)                                         32
scanned flops paired, each pattern                        11,916 of 11,916
unloaded bits compared                                    381,312, all equal
flop values changed by the capture edge                   54,505 (14.3%)
output bits compared before the capture edge              19,808, all equal
simulator runs, RTL / netlist                             0.6 / 4.7 s
========================================================= ===================

About half the patterns leave a partition's root gate closed, so its chains hold their
load through the capture. Each partition chain still captured in 13 to 18 of the 32
patterns, and the top's chains in 31 or 32.

The stitch gates ``scan_out`` with the test enable, so ``scan_en`` must be high again
before the first unload sample. The first version of the bench took that sample with
``scan_en`` low, and the last flop of a chain read 0 wherever it had captured a 1 (8 bits
in two patterns).

Cells that the capture does not pair, listed by the check in ``not_paired.txt``:

========================================== ====== ===================================================
cells                                      count  reason
========================================== ====== ===================================================
TAP registers and the TAP reset stages     95     clocked by tck and never scanned, they are set by
                                                  the same TAP sequence in both models
first stages of the reset, test-mode and   4      never scanned, each holds its steady input (pin
BIST-start synchronizers                          high, test mode 1, start 0) in both models
lockup latches of the stitch               15     no RTL register, and open while the clock is low,
                                                  so they hold no state across a capture
clock-gate latches                         56     they follow their enable in the low phase and are
                                                  seen through the flops that each gate clocks
========================================== ====== ===================================================

BIST abort
----------

``make check-bist`` keeps its eleven runs and adds a twelfth. BIST starts through
TEST_CTRL, ``trst_n`` falls 1,400 core cycles later and stays low for four tck cycles.
The TAP must then read TEST_CTRL 00 and BIST_STATUS with the run stopped, no done flag
and no fail flag, and BIST_RESULT must agree. A timing set is written to channel 5 and
read back through the functional port, and a whole March follows, which must pass.

Every SRAM model now reports where ``A_BIST_EN`` switched and how many BIST operations it
saw, and fails a switch with a memory enable high at the clock edges on either side::

  SRAM 0: BIST port left at 14358.6 ns after 1386 operations
  BIST_STATUS 000000 after the abort, at 18128.1 ns
  timing set 2a6a1b6711d2781f written and read back after the abort
  BIST PASS: fail field 0000000000, done field 1111111111, after an aborted run

The abort came after 1,386 of the 2,560 operations, in the fourth of the six March
elements. All ten SRAMs left their BIST port with both enables low, and every run ended
with ``A_BIST_EN`` low.

The partition SRAMs' clock branch is still stopped when ``A_BIST_EN`` rises at their pins,
and their clock starts one core cycle later, with both enables low::

  SRAM 0: BIST port entered at 4199.6 ns, the last clock edge at 4199.6 ns
  SRAM 2: BIST port entered at 4214.1 ns, the last clock edge at 18.2 ns

The switch meets the datasheet's rule, and a select that changes while both clocks of
the macro's mux are low cannot make a runt pulse. The specification says that the SRAM
branches are opened first, though, and at the partitions they are not.

Planted faults
--------------

Each fault was planted in a copy of the project with copies of the built netlists, and
the check failed on it. The entries are in ``signoff/owncheck_faults.toml``.

=================== ========================================= ===================================================
check               planted fault                             output
=================== ========================================= ===================================================
check-capture       gate before the D pin of the partition's  ``pattern 0 chain 5 position 1309
                    ``u_collar0.fail`` stuck at 0             u_part1.u_collar0.fail$_DFF_PN0_: unloaded 0, RTL 1``
check-bist, abort   gate before the D pin of the partition's  ``done field 0101010100 after the abort, expected
                    ``u_collar0.done`` stuck at 1             none``
check-bist          gate before the D pin of                  ``SRAM 0 never left its BIST port``, in every run
                    ``u_mbist_ctrl.bist_mode`` stuck at 1
=================== ========================================= ===================================================

The first fault leaves shift alone, and ``check-scan`` passes on it. The second passes all
eleven whole runs and fails only the aborted one. On the third, the check as it stood
before this change passed all eleven runs, because every done flag was set and no fail
flag was, although ``A_BIST_EN`` stayed high at all ten SRAMs after BIST. The timing-set
access after the abort also fails on it (read back as zero). A fault at the top, the gate
before ``u_sequencer.state[0]`` stuck at 1, was also caught by the capture check, in 20
of the 32 patterns.

Commands and times
------------------

Each with the simulator on two threads, on this machine:

========================== ============ ==========================================
command                    wall time    verdict
========================== ============ ==========================================
``make check-xprop``       1.6 s        PASS
``make check-scan``        6.5 s        PASS
``make check-capture``     14.9 s       PASS, 32 patterns
``make check-bist``        13.5 s       PASS, twelve runs
========================== ============ ==========================================

Not covered
-----------

Fault coverage is not measured. No ATPG tool is installed, and 32 random patterns give
no coverage figure. The runs are zero-delay (cell models without their specify blocks),
so they say nothing about timing. The ``shift`` constraints set ``scan_en`` to 1 and leave
capture to the functional mode, but in test mode the AXI registers take clk_core through
the test clock mux, which the functional mode does not time, so hold on capture paths
between the AXI registers and the core is checked by no mode. The capture never asserts
a reset pin. An RTL register that synthesis removed altogether would go unnoticed by the
width check. None is missing now, because synthesis keeps every register.
