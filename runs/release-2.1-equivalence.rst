Release 2.1: equivalence of the spare base and of the ECO
=========================================================

The spare base keeps release 1.2's twice-patched RTL, and the ECO top carries release
2.1's patched RTL. Each netlist is proved against the RTL of its copy in eqcheck, on the
terms of release 2.0's grade jobs (``runs/release-2.0-equivalence.rst``): the scan
outputs off both sides, ``scan_en`` held at 0, and at the top the partition as a black
box. The runs are ``make grade-equiv-part``, ``make grade-equiv-top`` and
``make grade-equiv-eco`` on the layouts of this record's build (spare base with tie nets
``spare_*_lowK``).

================================== ============================== ==================================
netlist                            reference                      verdict
================================== ============================== ==================================
partition, global placement        release 1.2's RTL              EQUIVALENT (exit 0)
(``fmt_part_6_gplace``)
partition, routed (``11_eco``)     release 1.2's RTL              EQUIVALENT (exit 0)
top, routed (``11_eco``)           release 1.2's RTL              EQUIVALENT (exit 0)
ECO top, routed (``12_eco``)       release 2.1's patched RTL      EQUIVALENT (exit 0)
spare base top, routed (``11_eco``) release 2.1's patched RTL     NOT-EQUIVALENT (exit 1), as it must
================================== ============================== ==================================

How the spares are treated. The netlists that eqcheck reads are written from the routed
databases with the spares in them (702 lines name ``spare_`` in the partition's, 273 in
each top's). No setting leaves them out. A spare's inputs are tied low and its output
is on no net, so no output and no register reads it, and the proof covers it as logic
outside every compared cone. The placed partition's netlist is taken at global
placement, before the spare stage, so it has none. The cells that the checker drops are
the fill and decap cells (28,678 in the partition, 190,075 in the top), and the cells
that only load a net are the antenna diodes (3 and 1,412).

The spare base against release 2.1's RTL (``GRADE_ECO_EQ_NETLIST`` set to the spare
base's netlist) differs at ``s_axi_rdata[10]``, and the checker names the freeze flag::

  Found difference for PO: s_axi_rdata[10] (index 0)
  diagnosis: suspect: u_axi_regs.sticky_frozen$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) net u_axi_regs.sticky_frozen, may have to be the golden's u_axi_regs.sticky_frozen

The ECO's flop stores the complement of its register, while the reference, written from
the RTL, has the register itself. eqcheck proves the pair with registers free (not
paired one to one), so the inverted storage needs no setting. The sign-off command's own
``equiv`` check compares the ECO's netlist with the resynthesized patched RTL, whose
synthesis stores the same complement (``$_DFFE_PN1P_`` in a ``sg13g2_dfrbpq_1``), and its
``rtl`` check compares it with the patched RTL; both are in the ECO configuration's
sign-off record.
