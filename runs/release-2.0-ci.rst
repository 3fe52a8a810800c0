Release 2.0: CI with the grade's function checks
================================================

``make ci`` now runs the sign-off command's lock, design, bench, coverage and mutants
checks on six configurations, the 2.5 Gb/s grade's partition and top among them, all
at once beside the layout part (``CI_PARALLEL`` 7, four jobs each). Then
``ci-function-check`` (``scripts/check_function_logs.sh``) reads each configuration's
log: it must exist, hold a PASS, FAIL or N/A line for each of the five checks and end in
the configuration's SIGNOFF line. ``make ci`` deletes the six logs first, so a log of an
earlier run cannot stand in.

The failure seen once
---------------------

At release 1.2's commit the rule for these checks was a plain pattern rule for phony
targets, which make never matched, so CI passed without running them. With that rule put
back in a scratch clone, the six targets each printed "Nothing to be done" and exited 0,
and the new step failed::

    $ make --no-print-directory ci-function-check
    function checks of fmt_part: build/signoff/ci_fmt_part.log is missing or empty, so they ran nothing
    ... (the same for fmt_top, fmt_top_eco, fmt_top_eco2, fmt_part_2g5, fmt_top_2g5)
    make: *** [Makefile:122: ci-function-check] Error 1

Damaged logs were caught as well: a log without its mutants line ("no verdict for
mutants"), one cut before its last line and another configuration's log under this name
("does not end in a SIGNOFF line"), an empty log, and an empty list of checks.

Time
----

``.ci/run`` on a fresh clone of the CI change (commit a15a9ee), with ``env -i`` and an
empty HOME, at a lower priority beside other work on the machine (load 8 to 15 before,
about 17 runnable tasks of CI's own through the middle of the run), passed in 16 minutes
44 seconds. The function checks took 196 s (fmt_part), 204 s (fmt_part_2g5), 876 s
(fmt_top), 880 s (fmt_top_eco), 949 s (fmt_top_2g5) and 958 s (fmt_top_eco2); the four
tops set the time. With three jobs at a time the last top would have started about 12
minutes in, so all six start together.

The lock check compares the project with the locked files only where those sit beside
the checkout; in a checkout without them it reports N/A, which the new step accepts.

At the release commit
---------------------

``.ci/run`` on a fresh clone of commit 33a36cc, with ``env -i`` (only ``PATH``, an empty
``HOME``, ``LANG`` and ``PYTHON_EXE``) and at a lower priority, passed in 19 minutes
46 seconds. It ran beside both release runs of that commit, whose layout and sign-off
steps held 8 to 14 cores for most of that time. ``ci-function-check`` found the five
checks judged and a closing SIGNOFF line in each of the six logs, and both levels'
floorplan rules and early constraint checks passed.

The same on a fresh clone of 40674e5, which adds only the release records to 33a36cc,
with the machine otherwise idle, passed in 16 minutes 55 seconds, with the five checks
judged in each of the six logs.
