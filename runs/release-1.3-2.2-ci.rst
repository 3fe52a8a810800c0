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
