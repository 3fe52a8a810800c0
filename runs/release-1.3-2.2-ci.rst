Releases 1.3 and 2.2: CI
========================

``.ci/run`` ran on a clean clone of commit 8729a76 with an empty build folder and an
environment of only PATH, an empty HOME, LANG and PYTHON_EXE. It passed (exit 0) in
961 s, 16 minutes 1 second, with the machine otherwise idle but for the last minutes of
a layout rebuild in another build folder.

It ran the function checks of the nine configurations (the two new tops among them)
beside the four layout parts, then the check of every function log, then the early
checks of seven levels, each of which ended in SIGNOFF PARTIAL with its checks passed.
From the log:

::

  function checks of fmt_top_r13: lock design bench coverage mutants judged; SIGNOFF PARTIAL fmt_top_r13
  function checks of fmt_top_2g5_r22: lock design bench coverage mutants judged; SIGNOFF PARTIAL fmt_top_2g5_r22
  SIGNOFF PARTIAL fmt_top_2g5_r22 (not signed off): 4 passed; not applicable: placement; ...

The last line is the early check of release 2.2's placed top. With seven configurations and no early checks of the 2.5 Gb/s grade, CI took
17 minutes 17 seconds at 563549b (``runs/release-2.1-ci.rst``).

With the ECO configurations out of CI (six configurations, four layout parts and early
checks of six levels), ``.ci/run`` passed again on a clean clone of commit a3dd7b7 in the
same way, in 727 s, 12 minutes 7 seconds, beside a sign-off run of release 1.0.1's top
with three jobs.

After the integration notes took the new tops' figures, ``.ci/run`` passed on a clean
clone of commit e82dd71, in the same environment, in 532 s, 8 minutes 52 seconds, with
the machine otherwise idle. Its last line was the early check of release 2.2's placed
top, SIGNOFF PARTIAL with its four checks passed.
