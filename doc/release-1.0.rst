Northwich-FMT release 1.0
=========================

Release 1.0 of the edge formatter is commit 952bca6. It holds the RTL, the testbenches,
the constraints of the functional, scan shift and memory BIST modes, and the scripts that
build both levels from the RTL to filled GDS and their hand-off views.

Verdict
-------

``make signoff SIGNOFF_ARGS=--release`` rebuilt both levels from a clean checkout of
commit 287e19e, with an empty build folder. The same checkout, moved to the release commit
952bca6, then ran it again: between the two commits only documents, run records and the
order of ``make signoff`` changed, so every stage of the layout was found up to date by
the content of its inputs. That run ran the sign-off command with the release bars, the
partition first and then the top, and then the project's own checks.

============== ============== ==================================================================
level          verdict        checks
============== ============== ==================================================================
``fmt_part``   SIGNOFF PASS   every check passed; frozen, rebuilt and levels not applicable
``fmt_top``    SIGNOFF PASS   every check passed; frozen and rebuilt not applicable
own checks     pass           reset, scan shift and capture, BIST, activity, insertion, gating,
                              flat timing, power and IR
============== ============== ==================================================================

``frozen`` and ``rebuilt`` are not applicable because nothing is frozen and no built view
is committed. The partition holds no hardened block, so its ``levels`` check has nothing
to judge. ``signoff/pending`` is empty. Every target against its measured figure, with
the run that measured it, is in the README's targets table.

Hand-off
--------

``make handoff`` on the release build writes ``build/handoff`` with a ``MANIFEST`` that
lists every file with its size and sha256, the commit and each level's verdict. For each
of ``fmt_top`` and ``fmt_part`` it holds:

============================ ==================================================================
file                         contents
============================ ==================================================================
LEVEL.gds                    the layout with metal and Activ fill, SRAMs and cells merged in
LEVEL.lef                    the abstract
LEVEL.v, LEVEL_physical.v    the final netlist without and with physical cells
LEVEL_CORNER.lib             timing views at slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
LEVEL_CORNER.spef            parasitics at the same three corners
LEVEL_MODE.sdc               constraints of func, shift and mbist
LEVEL_scan_chains.txt        the scan chains in shift order
============================ ==================================================================

That is 28 files of about 344 MB. The SPEF files differ from build to build only in their
date line. The integration notes (``doc/integration.rst``) say how to read them.

Power, IR, scan and BIST results are in ``runs/power-ir-results.rst`` and
``runs/scan-capture-bist.rst``, and the three known risks are measured in
``runs/known-risks.rst``.

Known limitations
-----------------

Nothing is open in the sign-off sense. These limitations are known:

* Five control mutants of the partition survive, and the top's mutants stand exactly on
  their bar (26 of 30).
* Synthesis gates none of the register banks behind the reset synchronizers' test bypass.
  The flat gating share is 93.8% against the 90% target.
* The top's worst grid node reads 0.886% of IR drop against its 0.9% share at full load.
* The top's VSS grid reaches 0.63 um below the south edge, where the serializers abut.
* The partitions stand 15.12 um above the die's south edge, for the top's port buffers.
* The top's DRC runs without the kit's extra rules, as a release of over 10,000 cells
  does.
* Fault coverage of the scan chains is not measured, because no ATPG tool was used. BIST
  and stream fills in test mode are not simulated, and the activity runs for power are
  zero-delay with the project's own untimed SRAM models.
* SRAM power figures rest on the kit's Liberty tables and are estimates.
