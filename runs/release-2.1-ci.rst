Release 2.1: CI with seven configurations
=========================================

``make ci`` runs the sign-off command's lock, design, bench, coverage and mutants checks
on seven configurations, release 2.1's ECO of the grade's top (``fmt_top_2g5_eco``) now
among them, all at once beside the layout part (``CI_PARALLEL`` 8, four jobs each). The
ECO's copy is made first (``make grade-eco-src``). ``ci-function-check``
(``scripts/check_function_logs.sh``) then reads each of the seven logs, which must exist,
hold a PASS, FAIL or N/A line for each of the five checks and end in the configuration's
SIGNOFF line, so a configuration whose checks ran nothing fails CI. That step was seen
to fail on a missing log, a damaged log and an empty list in release 2.0's CI record
(``runs/release-2.0-ci.rst``), and it is unchanged but for the list of configurations.

``.ci/run`` on a clean clone of 97fdce4 with an empty HOME and an empty build folder
passed in 1,138 s (18 minutes 58 seconds). In its first nine minutes a hand-off build and
two own checks of the spare base ran beside it at low priority; the machine was idle
after that. Every one of the seven logs showed
the five checks judged::

  function checks of fmt_part: lock design bench coverage mutants judged; SIGNOFF PARTIAL fmt_part
  ...
  function checks of fmt_top_2g5_eco: lock design bench coverage mutants judged; SIGNOFF PARTIAL fmt_top_2g5_eco

The ECO configuration's own log::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        16 of 16 items passed, 377 s
  PASS  coverage     7 of 7 items passed, 381 s
  PASS  mutants      2 of 2 items passed, 1040 s

A second run at 0bac8dc, after the records and the partition's added ``[frozen]`` keeps
(which CI does not read), passed in 1,119 s (18 minutes 39 seconds) on an idle machine,
with the same seven lines.

At the release commit a8da23b, on a clean clone with an empty HOME and an empty build
folder, ``.ci/run`` passed in 1,298 s (21 minutes 38 seconds). It ran beside both release
runs of that commit, while their tops were being filled (each fill runs on one core, so
the machine had about 13 cores for CI), and every one of the seven logs showed the five
checks judged, as above. At 563549b, the commit of the release records (documents and
run records only), it passed in 1,037 s (17 minutes 17 seconds) with the machine idle,
again with all seven lines.

Release 2.0's CI took 16 minutes 55 seconds with six configurations on an idle machine,
and the plan estimated about 21 minutes with a seventh; the limit is 25 minutes.
