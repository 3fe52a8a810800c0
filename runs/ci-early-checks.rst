CI early constraint checks on every level
=========================================

CI ran ``signoff run --early`` on the 2.2 Gb/s grade's placed partition and top only.
The 2.5 Gb/s grade's levels got the function checks alone, so a constraint of the grade
that matched nothing, or an endpoint it left unconstrained, showed only in the grade's
``make signoff``. CI now places the grade's partition and top through global placement
with the grade's constraints and settings (``ci-layout-2g5``, beside the function checks),
and the early checks run from one list of configuration and input pairs
(``CI_EARLY_CHECKS`` in the Makefile):

==================== ===================================================== ================
configuration        input                                                 verdict
==================== ===================================================== ================
fmt_part             build/fmt_part/6_gplace.def                           PARTIAL, 4 passed
fmt_top              build/fmt_top/6_gplace.def                            PARTIAL, 4 passed
fmt_part_2g5         build/2g5/fmt_part/6_gplace.def                       PARTIAL, 4 passed
fmt_top_2g5          build/2g5/fmt_top/6_gplace.def                        PARTIAL, 4 passed
fmt_top_2g5_eco      build/2g5eco/fmt_top/synth.v                          PARTIAL, 4 passed
fmt_top_r13          build/r13/fmt_top/6_gplace.def                        PARTIAL, 4 passed
fmt_top_2g5_r22      build/2g5r22/fmt_top/6_gplace.def                     PARTIAL, 4 passed
==================== ===================================================== ================

The release 2.1 ECO top is checked on its own synthesized netlist: its layout is a
metal-only change of the grade's routed top, with the same placement and constraint
files that fmt_top_2g5's check already covers, and only its netlist carries the changed
logic. Run on the grade's placed top instead, its check gave exactly fmt_top_2g5's
result (18,218 timed endpoints).

Times of the new steps, each measured alone at commit e3a5a5c on a machine shared with
other runs (load 6 to 19), so they are rough:

=============================================== ==============
step                                            time
=============================================== ==============
``ci-layout-2g5`` from empty grade build roots  54.6 s
early check, fmt_part_2g5                       15.9 s
early check, fmt_top_2g5                        11.0 s
early check, fmt_top_2g5_eco                    7.2 s
``make -k ci-early``, layout already built      61.6 to 66 s
=============================================== ==============

Each new check was seen to fail once on a bad copy of its constraints (copied over the
committed file by hand, then restored), and the make target then failed with exit 2:

================ ==================================== ============================================================
check            bad input                            failure line
================ ==================================== ============================================================
fmt_part_2g5     ``scan_mode`` named ``scan_mode_n``  ``fail read/func: ... port 'scan_mode_n' not found``
fmt_top_2g5      the TAP's input delays removed       ``fail input_delay/func: 2 inputs have no set_input_delay``
fmt_top_2g5_eco  clk_axi declared on a missing pin    ``Error: ... empty ports/pins/nets argument.``
================ ==================================== ============================================================

The ECO configuration fmt_top_2g5_eco, with fmt_top_eco and fmt_top_eco2, later left CI
and ``make signoff`` once the tops of releases 1.3 and 2.2 carried their changes in the
RTL, so its early check went with it; the other six rows stand. The whole CI times with
these steps are in ``runs/release-1.3-2.2-ci.rst``.
