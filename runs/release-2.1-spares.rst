Release 2.1: spare cells of the 2.5 Gb/s grade, count, distances and pictures
==============================================================================

The grade's flow adds the spare islands in stage ``6_spares``, right after global
placement. Every island holds the same 16-cell mix, named ``spare_ISLAND_00`` to
``spare_ISLAND_15`` in mix order, and four ``sg13g2_tielo`` cells (``spare_ISLAND_tie0``
to ``tie3``) that hold the mix's 31 inputs low, at most eight a tie cell. The top has one
island beside each of its seven control units. The partition has a 6 by 3 grid of
islands (``channels_C_R``) over both channels.

``scripts/check_spares.py`` reads a routed DEF's COMPONENTS and NETS and the level's
``spares(...)`` settings, and fails when a spare is missing or has another master than
its place in the mix gives, when a spare output is loaded or a spare input is off its
island's tie nets, when a tie cell is missing or drives more than eight pins, or when the
DEF, the settings or the used list cannot be read. A spare that the ECO names in
``spares_used.txt`` must still be there with its master, but its pins are not checked.
``make check-spares`` runs it on both routed levels and on the ECO top.

Every figure below comes from the routed spare base of the build that the sign-off runs
of this record's commit read (tie nets ``spare_ISLAND_lowK``):
``build/2g5/fmt_part/11_eco.def`` and ``build/2g5/fmt_top/11_eco.def`` (stage
``11_eco``), and for the ECO ``build/2g5eco/fmt_top/12_eco.def`` (stage ``12_eco``) with
``build/2g5eco/fmt_top/spares_used.txt``. ``make check-spares spare-distances`` gave the
same lines on that build as on the first one.

Spares by kind
--------------

``make check-spares`` passed on all three DEFs:

.. code-block:: text

   check_spares: fmt_part passed, 288 spares in 18 islands (0 used)
   check_spares: fmt_top passed, 112 spares in 7 islands (0 used)
   check_spares: fmt_top passed, 112 spares in 7 islands (1 used)

Expected and found agree for every kind at both levels:

================== ============ =========== ============
kind               fmt_part     fmt_top     ECO top used
================== ============ =========== ============
sg13g2_inv_1       36           14          1
sg13g2_inv_4       18           7
sg13g2_nand2_1     54           21
sg13g2_nor2_1      54           21
sg13g2_and2_1      18           7
sg13g2_or2_1       18           7
sg13g2_a21oi_1     18           7
sg13g2_o21ai_1     18           7
sg13g2_mux2_1      18           7
sg13g2_xor2_1      18           7
sg13g2_buf_4       18           7
spares             288          112         1
sg13g2_tielo       72           28
================== ============ =========== ============

The ECO used ``spare_axi_regs_01``, the inverter before the freeze flag's D. Without its
used list the same DEF fails, as it should:

.. code-block:: text

   FAIL: spare_axi_regs_01: output Y on net eco_sticky_frozen_next with 1 other pin (loaded)
   FAIL: spare_axi_regs_01: input A on net _04420_, not a tie net of island axi_regs (untied)
   check_spares: fmt_top FAILED, 2 faults

Cell counts
-----------

The check also counts the COMPONENTS of each routed DEF. A cell here is a standard cell
instance. Fill (``sg13g2_fill_*``, class CORE SPACER; no decap cells are placed), antenna
diodes and macros are not counted. The top's count is the top's own cells, without the
four partitions.

============ ======== ===================== ====== ====== =========== ======== ======== ======
level        cells    without spares, ties  spares ties   spare share fill     antenna  macros
============ ======== ===================== ====== ====== =========== ======== ======== ======
fmt_part     18,808   18,448                288    72     1.6%        28,678   3        2
fmt_top      11,120   10,980                112    28     1.0%        190,075  1,412    6
============ ======== ===================== ====== ====== =========== ======== ======== ======

The share is spares over the cells without spares and ties. With the tie cells the spare
and tie cells make up 1.9% of the partition's cells and 1.3% of the top's.

Distances to the islands
------------------------

``make spare-distances`` runs ``scripts/spare_distances.py`` on both routed DEFs. A
unit's cells are the instances whose names match its pattern in ``spares(islands)`` (for
the partition, the grid's pattern ``u_channel*``), each taken at its centre. An island's
position is the mean of its 20 cells. Note that synthesis names most combinational cells
by number (``_04420_``), so a unit's cells are mainly its registers. Distances are
straight-line, in um.

================= ===== ====================== ====== ========== ==================
cells             count largest to any island  90%    within 100 nearest to own island
================= ===== ====================== ====== ========== ==================
u_axi_regs.*      402   356.5                  157.4  63%        6.1
u_sequencer.*     108   147.3                  106.5  82%        12.4
u_tsm_bridge.*    153   690.1                  392.1  39%        5.8
u_mbist_ctrl.*    41    53.3                   45.9   100%       13.0
u_jtag_tap.*      93    463.3                  92.5   96%        7.9
u_clock_reset.*   19    111.1                  58.7   95%        9.0
u_stream_fill.*   283   192.0                  144.6  56%        8.9
u_channel*        2,684 136.4                  104.8  85%
================= ===== ====================== ====== ========== ==================

Every top island stands within 13 um of its unit's nearest cell. The units themselves
reach further. The farthest cells are registers placed at the unit's far interfaces:
``u_tsm_bridge.tsm_req[2]`` and ``[3]`` above partition 1 (690 um), the AXI read data
``u_axi_regs.s_axi_rdata[*]`` 360 um from the west edge (356 um), ``u_jtag_tap.tdo`` at
the west edge (463 um), and ``u_stream_fill.staged_word[*]`` by the loop buffer
(192 um). In the partition no channel cell is more than 137 um from an island.

Bad input
---------

``make check-spares-faults`` writes bad copies of ``build/2g5/fmt_part/11_eco.def`` into
``build/2g5/spare_faults`` and runs the check on each. Each copy must fail with exactly
the faults listed, and the clean copy must pass:

.. code-block:: text

   ok: clean copy: check_spares: fmt_part passed, 288 spares in 18 islands (0 used)
   ok: spare removed: failed with spare_channels_0_0_01: missing (expected sg13g2_inv_1)
   ok: spare resized: failed with spare_channels_0_0_00: master sg13g2_inv_2, expected sg13g2_inv_1 (resized)
   ok: spare swapped: failed with spare_channels_0_0_04: master sg13g2_nor2_1, expected sg13g2_nand2_1 (swapped)
   ok: output joined to a loaded net: failed with spare_channels_0_0_02: output Y on net _00001_ with 4 other pins (loaded)
   ok: input moved off its tie net: failed with spare_channels_0_0_03: input A on net _00001_, not a tie net of island channels_0_0 (untied)
   ok: tie cell removed: failed with spare_channels_0_0_tie0: tie cell missing and 8 more
   ok: tie cell overloaded: failed with spare_channels_0_0_tie0: L_LO drives 9 pins on net spare_channels_0_0_low0, more than 8
   ok: loaded spare on the used list: check_spares: fmt_part passed, 288 spares in 18 islands (1 used)
   ok: used list with a cell that is not a spare: failed with used list: u_channel0.u_edge_unit.strobe_take_slice\[0\]$_DFF_PN1_ is not a spare
   ok: DEF cut short: failed with build/2g5/spare_faults/def_cut_short.def: section NETS not closed
   check_spares_faults: 11 of 11 cases as expected

The eight further faults of the removed tie cell are the inputs that it held, each
reported as untied.

Pictures
--------

``runs/fmt_part_2g5-spares.png`` and ``runs/fmt_top_2g5-spares.png`` (``make
spare-pictures``) are drawn from the same routed DEFs. Logic cells are blue and fill is
pale, and the spare and tie cells are magenta, with a magenta frame round each island.

.. image:: fmt_part_2g5-spares.png

.. image:: fmt_top_2g5-spares.png

Open
----

- Six of the seven control units have cells more than 100 um from any island. Each
  island is beside its unit's nearest cells, but ``u_tsm_bridge`` has only 39% of its
  cells within 100 um. If the plan's 100 um is meant for every cell of a unit, the top
  needs further islands (above the middle of the partition row, and toward the west
  edge).
- At the top the spares are 1.0% of the level's own cells in the routed layout (11,120,
  with buffers, tree and tie cells) and 2.0% of its synthesized cells (5,483 at release
  2.0). The plan's about 2% and about 110 spares were set from the synthesized count.
- The check reads only COMPONENTS and NETS. The other sections are read over, and it
  fails only if one of them is left open.
