Release 2.0: the own power and IR checks at the grade's clock
=============================================================

The project's own activity runs used to default to 7.272 ns, and only the sign-off
command's bench took the grade's period from its design file. The grade's full-load,
idle and two-partition runs would then have been simulated at release 1.2's clock. Full
load would read about 12% low, the IR drop at 1.25x full load would be too kind, and the
idle and two-partition shares would hide it, because both runs scale alike. The IR check
also held each level to release 1.2's shares (top 0.9%, partition 0.5%) as literals.

What changed
------------

The own checks now take the core period from the functional constraints of the build they
run on (``clk_core`` in ``fmt_top_func.sdc`` of ``CONSTRAINTS_DIR``). That is 7.272 ns for
releases 1.0.1 to 1.2 and 6.4 ns for the grade, with no override in the grade's sub-make.
The activity runs, the benches of the BIST and X checks (now a ``+period_ns`` plusarg that
they require) and the single-flop power probe (``make flop-power``) all read it.

Each activity run already wrote its period into its window file (``clock_period_ns``).
The power session now compares it with the period of ``clk_core`` in the SDC that it
reads, and stops with a FAIL line when they differ by more than 0.5 ps. The IR check
reads the power files of that session, so it fails with it. The power and IR reports
name the period, and the IR check fails if the runs were analysed at different periods.

The IR check takes each level's share at 1x from ``ir_drop_pct`` of that level's sign-off
limits, and the plan's sum at 1.25x from the two shares. The grade's sub-make sets
``LIMITS_SUFFIX=_2g5``, so it reads the grade's limits (top 1.1%, partition 0.3%), and
every other build reads ``fmt_top.limits.toml`` and ``fmt_part.limits.toml`` (0.9% and
0.5%). A limits file without ``ir_drop_pct`` under ``[limits]`` fails the check::

  owncheck: /tmp/own_bad.limits.toml: no ir_drop_pct under [limits]

The failure, seen once on the grade
-----------------------------------

The grade's layout was its first routed one (``11_eco`` at both levels, with views and
parasitics). Its clock-tree stamps differ from what the settings on this branch give, so a
plain ``make grade-check-power`` would have built the layout again.
The power and IR checks therefore ran in the grade's sub-make (the arguments of
``grade_make``) with ``-o`` for the copied netlists, DEFs, LEF, parasitics and supply taps.
The activity runs used the plain targets.

The activity was first simulated at release 1.2's period on the grade's netlists::

  make grade-activity ACTIVITY_PERIOD_NS=7.272 CHECK_SIM_THREADS=4

  activity run workload
    BENCH PASS in 5.1 s; window 60990.3 to 64713.5 ns (512 core cycles) from a 0.33 GB dump

The power and IR checks then failed on every run, and check-ir was not made::

  make -k <grade_make arguments> OWNCHECK_THREADS=4 -o <layout files> check-power check-ir

  power: workload: activity run at 7.272 ns, clk_core of constraints/2g5/fmt_top_func.sdc is 6.4 ns, FAIL
  power: idle: activity run at 7.272 ns, clk_core of constraints/2g5/fmt_top_func.sdc is 6.4 ns, FAIL
  power: two_partitions: activity run at 7.272 ns, clk_core of constraints/2g5/fmt_top_func.sdc is 6.4 ns, FAIL
  make: Target 'check-power' not remade because of errors.
  make: Target 'check-ir' not remade because of errors.

The same failure was seen before on release 1.2's layout with the grade's constraints
(``CONSTRAINTS_DIR=constraints/2g5`` on release 1.2's dumps). After
``make grade-activity`` at the default period (window 53760.0 to 57036.8 ns, 512 core
cycles), both checks passed::

  power: workload: activity run at 6.4 ns, clk_core 6.4 ns
  power: idle standard-cell power 3.4% of full load, limit 15%, PASS
  power: two partitions 51.0% of full load, limit 65%, PASS
  power: full load 212.1 mW at clk_core 6.4 ns (156.25 MHz)
  ir: shares at 1x: fmt_top 1.10% (signoff/fmt_top_2g5.limits.toml), fmt_part 0.30% (signoff/fmt_part_2g5.limits.toml)
  ir: fmt_part 0 of 6 rail figures over the 0.30% budget at 1x, PASS
  ir: fmt_top 0 of 6 rail figures over the 1.10% budget at 1x, PASS
  ir: VDD both levels workload: partition pins 0.746% at u_part0/VDD (573.8, 383.7) + partition 0.089% = 0.835% (top alone 0.746%), at 1.25x 1.044%, plan 1.75%, limit 2.00%, PASS
  ir: PASS

Figures
-------

Power is flat at the typical corner, and IR is the worst supply pin of the VDD rail at
the full-load run (VSS is lower at both levels). The middle column is release 1.2's
layout with its own dumps simulated again at 6.4 ns. It reads 1.136 times release 1.2's
full load, which is the ratio of the clocks, so the power is almost all dynamic. The
grade's layout draws 1.7 mW less than that, in its clock network (28.5 against
30.2 mW).

=================================== ============= ============= ============= ==========
figure                              release 1.2   release 1.2   release 2.0   limit
                                    at 7.272 ns   at 6.4 ns     at 6.4 ns
=================================== ============= ============= ============= ==========
full load                           188.137 mW    213.751 mW    212.075 mW
idle, standard cells                3.4%          3.4%          3.4%          15%
two partitions                      51.0%         51.0%         51.0%         65%
IR at 1x, top (VDD)                 0.662%        not run       0.746%        0.9%, 1.1%
IR at 1x, partition (VDD)           0.085%        not run       0.089%        0.5%, 0.3%
IR at 1.25x, both levels (VDD)      0.934%        not run       1.044%        2%
=================================== ============= ============= ============= ==========

The IR limits at 1x are release 1.2's shares, then the grade's. The grade's VSS figures
are 0.735% at the top, 0.066% in the partition and 1.002% at 1.25x. At the grade's full
load the partition draws 47.5 mW and the top 212 mW in the grid analysis.

Release 1.2's check-power and check-ir were run again on its existing dumps with the
changed scripts, in its build root and with ``-o`` for its layout files as above. Every figure is unchanged (188.137, 4.237 and 95.988 mW, IR as in the
table). Only the headings now name the period, and the IR report names the limits files.
Release 1.2's X and BIST checks at 7.272 ns gave the same windows and abort point as
before (3708.7 ns, 1386 of 2560 operations). The grade's X and BIST checks pass at 6.4 ns
(abort after 1387 operations, still in the fourth March element).

The flop probe now runs at the constraints' 7.272 ns rather than 1000/137.5 ns, so its
figures in ``runs/release-1.0.1-edge-ir.rst`` move by 0.01% (router 4.317450 uW,
OpenSTA 8.577352 uW). At the grade's 6.4 ns they are 4.906260 and 9.746574 uW.

Not run
-------

The grade's insertion, gating, flat timing, scan, capture and outline checks were not run
here. Release 1.2's activity was not simulated again. The sign-off command's ``faults``
check was not run. Its power and IR entries (release 1.0.1's configurations) use the
default constraints and limits, and the IR entry's expected text (``over the 0.50%
budget at 1x, FAIL``) is still printed in that form. The grade's figures belong to its
first routed layout and must be taken again on the layout that the release run builds.
