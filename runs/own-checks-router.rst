Own checks in the router, and their faults at sign-off
======================================================

The own checks of clock insertion, clock gating, power and IR drop now run in the
router, which takes OpenROAD's commands. Flat timing stays in OpenSTA and the placed
parasitics in OpenROAD, because the router was seen to fail at both (Tools, section
Own checks). All figures below come from the sign-off command's exports of the
layouts at f8eb2d4 and from ``make activity`` on the same netlists, with
``OWNCHECK_THREADS=3``.

Figures before and after
------------------------

Both versions of the checks ran on the same inputs (``make check-insertion check-gating
check-flat-timing check-power check-ir``).

============================================ ========================= =========================
figure                                       OpenSTA and OpenROAD      router
============================================ ========================= =========================
clock insertion, clk_core / clk_axi          4.664 / 3.224 ns          4.665 / 3.223 ns
flops behind clock gates                     93.8%                     93.8%
flat setup / hold, worst                     +0.515 / +0.085 ns        unchanged (OpenSTA)
full load / idle / two partitions            219.1 / 6.0 / 114.0 mW    190.9 / 4.4 / 98.3 mW
idle standard cells, share of full load      3.9%                      3.5%
two partitions, share of full load           52.0%                     51.5%
IR at 1x, top VDD / VSS                      0.255% / 0.311%           0.229% / 0.257%
IR at 1x, partition VDD / VSS                0.040% / 0.033%           0.042% / 0.038%
IR at 1.25x, both levels, VDD / VSS          0.368% / 0.430%           0.339% / 0.369%
============================================ ========================= =========================

The power falls because OpenSTA counted the clock pin's internal power of every flop
twice, once from the table of the flop's state and once from the table without a
state. The clock network is 28.637 mW in both, and the SRAMs gain 0.1 mW of output
switching that OpenSTA did not annotate. The IR figures follow the lower power and a
different grid solver. The partition's worst point moved from a filler at the west edge
to the clock buffers in its middle.

Power and IR results
--------------------

``check-power`` and ``check-ir`` now write their tables to
``build/owncheck_sta/power.txt`` and ``ir.txt``. Power at the typical corner, in mW,
with standard cells split into logic and clock network::

  power: run             level          cells     clock     SRAMs     total std cells annotated
  power: workload        chip          98.818    28.637    63.453   190.908   127.455    100.0%
  power: workload        top            5.835     4.481    10.019    20.335    10.315
  power: workload        u_part2       23.502     6.039    13.359    42.900    29.541
  power: idle            chip           1.881     2.543     0.002     4.426     4.424    100.0%
  power: two_partitions  chip          50.423    16.117    31.727    98.267    66.540    100.0%
  power: idle standard-cell power 3.5% of full load, limit 15%, PASS
  power: two partitions 51.5% of full load, limit 65%, PASS

The partition rows are those of the busiest partition, whose power the grid analysis
takes. Static drop, worst cell pin, x and y in um::

  ir: fmt_part:u_part2 workload        VDD      42.90    0.506  0.042%  0.50%  0.053%  clkbuf_6_6_0__00228_/VDD (411.4, 495.6) PASS
  ir: fmt_part:u_part2 workload        VSS      42.90    0.457  0.038%  0.50%  0.048%  clkbuf_7_16__f__00228_/VSS (419.0, 491.8) PASS
  ir: fmt_top          workload        VDD     191.00    2.747  0.229%  0.90%  0.286%  output3812/VDD (4450.6, 3.6) PASS
  ir: fmt_top          workload        VSS     191.00    3.086  0.257%  0.90%  0.321%  block_diode_1242/VSS (4427.3, 0.0) PASS
  ir: VDD both levels at 1.25x workload 0.339%, plan 1.75%, limit 2.00%, PASS
  ir: VSS both levels at 1.25x workload 0.369%, plan 1.75%, limit 2.00%, PASS

Faults at sign-off
------------------

The fault entries of the own checks now stand in both configurations: the scan, BIST,
flat timing and IR faults at the partition, the reset, activity, insertion, gating and
power faults at the top. Each lists the built files of over 1 MB that its check reads,
because the copies of this project (over 3 GB) lack 134 such files otherwise.

::

  signoff run signoff/fmt_part.toml --only faults -j 3 --out build/signoff/ownchecks-faults-part
  PASS  faults       4 of 4 items passed, 278 s
  signoff run signoff/fmt_top.toml --only faults -j 3 --out build/signoff/ownchecks-faults-top
  PASS  faults       5 of 5 items passed, 55 s

Both passed again with the own checks' outputs moved out of the build, so that each
copy rebuilt the power and timing from the listed files alone (585 s and 444 s).

The first top run failed the power fault on its clean copy, which had the power
check's small outputs but not the 12 MB per-instance report that the check then read.
The split by level is now written beside the grid's power files, and the check reads
only those.

The IR entry had looked for ``0.50% FAIL`` and was reported without that text when it
was first tried. The old check, run by hand on the planted fault, does print it
(``3.959%  0.50% FAIL``), and the sign-off command finds a text anywhere in the output
(the BIST fault's, 31 lines from the end). The entry then had no needs list, so the
likely cause is the copy, which lacked the layouts, parasitics and dumps that the power
and grid analyses read. The check now ends with a verdict line for each level, which
the entry looks for::

  ir: fmt_part 2 of 6 rail figures over the 0.50% budget at 1x, FAIL

Open
----

In the router, flat timing fails by 8 ps of hold at ``s_axi_rvalid`` in shift at the
fast corner, because it reads the budget from the reference register's late clock
arrival. OpenSTA, which the sign-off command uses, reads the early one and gives
+0.085 ns. The partition's grid solutions of the two tools differ by 15 to 30% on the
same power, and neither was checked against a third solver.
