Own checks seen to fail
=======================

Each of the project's own checks was run once on a planted fault, in a copy of the
project, and failed as it should. The faults are written as ``[[fault]]`` entries in
``signoff/owncheck_faults.toml`` and ``signoff/owncheck_sta_faults.toml``. The outputs
below are the lines the checks printed in those runs. The entries have since moved into
the two levels' configurations, with the built files that each reads, and the sign-off
command's ``faults`` check runs them (``runs/own-checks-router.rst``).

.. list-table::
   :header-rows: 1

   * - check
     - planted fault
     - output
   * - check-xprop
     - the reset of ``s_axi_bvalid`` removed
     - ``s_axi_bvalid is unknown (1'hX) in core cycle 21``
   * - check-scan
     - one partition flop takes its scan input from two places back
     - ``chain 2: scan_out follows scan_in after 1319 shifts, the chain file has 1320``
   * - check-bist
     - the SRAM models ignore the planted cell
     - ``SRAM 0 not reported``
   * - activity
     - a stuck cell in the first loop-buffer SRAM
     - ``ACTIVITY FAIL: workload ended with 'BENCH FAIL'``
   * - check-insertion
     - four delay cells after the clk_core port
     - ``maximum 6.670 ns, limit 5.10 ns, FAIL``
   * - check-gating
     - every clock gate replaced by a buffer
     - ``0.0%, limit 90.0%, FAIL``
   * - check-flat-timing
     - the partition's slow parasitics doubled
     - func slow WNS -1.142 ns, ``limit 0, FAIL``
   * - check-power
     - an SRAM enable held high in the idle run
     - ``20 watched, 1 high, FAIL``
   * - check-ir
     - the partition's full-load power times 100
     - partition rows ``3.634%, 0.50% FAIL``
   * - check_floorplan
     - one ``ser_`` pin moved to the north edge
     - ``FAIL: pins: 144 ports (ser_*) on the bottom edge between channel1 and east, misplaced: {ser_drive[0]}``

The sign-off command's own ``faults`` check was also tried on these entries at the top
(``--only faults``). It could not run them: the project is over 3 GB, so its copies lack
the built files of over 1 MB that the checks read (final netlists, parasitics, activity
dumps), and the entries have no ``needs`` lists yet. The entries are therefore not
included in the top's configuration, and this table stands for the demonstration.
