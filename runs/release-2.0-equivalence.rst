Release 2.0 equivalence with release 1.2's RTL
==============================================

The 2.5 Gb/s grade must keep release 1.2's function cycle for cycle, and so far it has
no RTL patch of its own. We therefore prove its netlists equal to release 1.2's
twice-patched RTL (``build/eco2/src``), and not to the grade's own copy, which would
only show that the layout kept whatever RTL the grade was built from. The references
are read straight from that RTL, without the scan outputs. The top's reference takes
both file lists and keeps the partition as a black box, so the top is compared at the
partitions' pins and each partition is proved by its own check.

The grade's layouts were built from commit 6a39fe4 in ``build/2g5``. A clean build in
this branch (``make grade-equiv-part grade-equiv-top`` with four threads, 3 min 20 s
for both sources, both syntheses, both layouts and the checks) wrote the same three
netlists, byte for byte.

Results
-------

============================ ================== ========== ======== ========= =========
netlist                      target             result     outputs  box pins  time (s)
============================ ================== ========== ======== ========= =========
partition, global placement  grade-equiv-part   equal      221      564       2.9
partition, routed (11_eco)   grade-equiv-part   equal      221      564       2.8
top, routed (11_eco)         grade-equiv-top    equal      620      956       0.8
============================ ================== ========== ======== ========= =========

Outputs are the level's ports less the scan outputs. Box pins are those of the two
SRAMs in the partition, and of the two loop-buffer SRAMs and four partitions at the top.
Registers are matched by function and not one to one. The reference has 2,643 storage
elements in the partition and 1,461 at the top.

============================ ========= ========= ===========================================
netlist                      reference netlist   without a partner (from the failing runs)
============================ ========= ========= ===========================================
partition, global placement  2,643     2,651     8 inferred clock gates
partition, routed (11_eco)   2,643     2,653     8 clock gates, 2 scan lockup latches
top, routed (11_eco)         1,461     1,473     5 clock gates, 7 scan lockup latches
============================ ========= ========= ===========================================

The routed netlists also carry fill cells, which the check drops (28,657 in the
partition and 190,624 at the top), and antenna diodes, which only load a net (1 and
1,414).

The routed partition did not come out equal on the terms of the placed one. Its check
stopped without an answer, because the guard against new pulses on clocks and resets
found the first scan lockup latch, which the scan stitch adds on a clock tree leaf and
which has no partner in the RTL. The routed partition is therefore checked with that
guard off, as the top has always been, and the placed partition keeps it. Both run in
``grade-equiv-part``.

Failures seen once
------------------

Each check was run once on a bad input, and each came out unequal.

* Top against release 1.1's patched copy (``make grade-equiv-top
  GRADE_EQ_SRC=build/eco/src``), whose STICKY logic lacks release 1.2's freeze. The
  first difference is at ``s_axi_rdata[0]``. The inputs of 33 registers differ, and the
  16 that the report lists are all bits of the STICKY view ``u_axi_regs.view_sticky``,
  each with ``rst_core_n`` low, which is the case that release 1.2 changed. It took
  18.9 s.
* Placed partition with one gate changed in a scratch copy of its netlist: ``_12115_``,
  which gates ``u_channel0.u_merge_unit.merged_strobe[14]``, made an OR2 in place of an
  AND2 (``build/2g5/equivalence/fmt_part_6_gplace_one_gate.v``, run with
  ``GRADE_EQ_PART_JOBS=fmt_part_6_gplace_one_gate:eqcheck_part``). The first difference
  is at ``ser_strobe_rise[0]`` after 12 cycles, and ``_12115_`` is named as the single
  gate that mends it. It took 13.3 s.
* The routed partition with the same gate changed
  (``GRADE_EQ_PART_JOBS=fmt_part_11_eco_one_gate:eqcheck_part_routed``): the same
  output, cycle and gate, in 13.8 s.

What is not covered
-------------------

* Scan is held off (``scan_en`` and, in the partition, ``scan_mode`` at 0), and the scan
  outputs are not compared. The scan shift simulation covers the chains.
* With the guard off, new pulses on clocks and resets are not looked for at the top and
  in the routed partition, nor the crossings between ``clk_core`` and ``tck`` at the
  top. The placed partition keeps the guard.
* The top's placed netlist and the grade's synthesized netlists are not checked on
  their own. The routed netlists come after them.
* If the grade gets an RTL patch, these checks show which registers differ from
  release 1.2, and this record must list them.
