Northwich-FMT release 1.0.1
===========================

Release 1.0.1 of the edge formatter is commit a714742. It repairs two faults of release 1.0
(commit 952bca6): shapes of the top's grid reached 0.63 um past its south edge, where the
serializers abut, and the top's IR figure left out the drop at the partitions' supply
pins, where the sign-off command's worst node lies. The RTL, the testbenches and the
partition's layout are those of 1.0; the partition's GDS has new TopMetal2 fill. The run
record is ``runs/release-1.0.1-edge-ir.rst``.

Verdict
-------

``make signoff SIGNOFF_ARGS=--release`` built both levels from the RTL to filled GDS on a
clean checkout of commit a714742, with an empty build folder, ran the sign-off command with
the release bars, the partition first and then the top, and then the project's own
checks. It took 60 minutes 36 seconds.

============== ============== ==================================================================
level          verdict        checks
============== ============== ==================================================================
``fmt_part``   SIGNOFF PASS   31 passed; frozen, rebuilt and levels not applicable
``fmt_top``    SIGNOFF PASS   32 passed; frozen and rebuilt not applicable
own checks     pass           reset, scan shift and capture, BIST, activity, insertion, gating,
                              flat timing, power, IR and outline
============== ============== ==================================================================

``frozen`` and ``rebuilt`` are not applicable because nothing is frozen and no built view
is committed. The partition holds no hardened block, so its ``levels`` check has nothing
to judge. ``signoff/pending`` is empty. Every target against its measured figure, with
the run that measured it, is in the README's targets table.

What changed against 1.0
------------------------

========================================== ============================== ================================
figure                                     1.0                            1.0.1
========================================== ============================== ================================
lowest shape at the top's south edge       -0.630 um (TopMetal1)          0 (``ser_`` pins), grid 3.150 um
top's core                                 on the south edge              one row (3.78 um) above it
partitions above the die's edge            15.12 um                       18.90 um (15.12 above the core)
TopMetal2 stripes                          9 um                           10 um
TopMetal1 in each channel                  one pair of 4.5 um             two pairs of 3.5 um
taps, y of the south / north VDD stripe    51.50 / 1501.50 um             55.28 / 1505.28 um
top's sign-off IR, worst node              0.886 / 0.859%                 0.787 / 0.787% (u_part0 pins)
top's own IR, full load                    0.479 / 0.499% (cells only)    0.662 / 0.652% (all pins)
both levels at 1.25x, own check            0.705 / 0.711%                 0.934 / 0.903%
both levels at 1.25x, sign-off readings    1.239 / 1.143%                 1.116 / 1.052%
TopMetal2 density, top / partition         48.75 / 28.01%                 51.85 / 26.19%
setup, top, func slow                      +0.641 ns                      +0.409 ns
hold, top, fastest mode                    +0.150 ns                      +0.116 ns
setup / hold, flat                         +0.280 / +0.075 ns             +0.407 / +0.107 ns
insertion, flat, slow                      4.623 ns                       4.452 ns
top cells, cell area                       12,129, 184,299 um2            13,249, 193,789 um2
die areas, top / partition                 7,315,551 / 841,481 um2        the same
========================================== ============================== ================================

Pairs are VDD / VSS. Besides the layout, the release changes these scripts: the floorplan
check and a new outline check (``make check-outline``) fail on a shape past a level's
outline; the own IR check judges the top at the partitions' pins and sums both levels
from there; the ECO stage repairs setup at the sign-off corners' capacitance; and
``make flop-power`` shows how each timer counts a flop's clock-pin power, which is why the
sign-off command reads 48.43 mW for a partition and the own check 42.1 mW. Two own checks
were corrected after their faults failed for the wrong reason: the IR check's count of
partitions and the insertion check's tolerance of nets without parasitics (now 50).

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

That is 28 files of 353,284,785 bytes. The manifest of the release build reads:

::

  Northwich-FMT hand-off
  
  commit: a7147426be209b01a38b528bb039be293d65246a
  work tree: clean
  
  sign-off verdicts:
    fmt_part: SIGNOFF PASS (release run, version 1.6d, all 18 inputs equal to this commit's)
    fmt_top: SIGNOFF PASS (release run, version 1.6d, all 42 inputs equal to this commit's)
  
  timing views against the routed layouts:
    fmt_part slow, 26 figures, largest difference 0.0024 ns, limit 0.010 ns, PASS
    fmt_part typ, 26 figures, largest difference 0.0013 ns, limit 0.010 ns, PASS
    fmt_part fast, 26 figures, largest difference 0.0009 ns, limit 0.010 ns, PASS
    fmt_top slow, 30 figures, largest difference 0.0085 ns, limit 0.010 ns, PASS
    fmt_top typ, 30 figures, largest difference 0.0051 ns, limit 0.010 ns, PASS
    fmt_top fast, 30 figures, largest difference 0.0018 ns, limit 0.010 ns, PASS
  
  files (bytes, sha256, path below build/handoff):
      40179842  1d1b5cc4adfbbbb5e38cf4e7d837fc6795a0a1d3410332a42323ef56a0c7b2df  fmt_part/fmt_part.gds
        139698  ad73d52ef4ab504958ef46a74062037f3a95da697961dad2b1e638f33eb48d40  fmt_part/fmt_part.lef
       2429172  c88ce4c8c6154927fded650cd8ab9b043ee4ecc99ab78adcf06f42c4be88a437  fmt_part/fmt_part.v
       1126066  ce8b54107776b1bbf04ec245a3451d280a8cec6fb0a8deb1860586728426ca5e  fmt_part/fmt_part_fast_1p32V_m40C.lib
      19876085  0a585987cbe8f37b84e3aa8712cb39c3392fc7724dec2484f66de59478e9d84f  fmt_part/fmt_part_fast_1p32V_m40C.spef
        168316  cba786323ee6bba74d784c422f44251417229e3d65e9850bd0fcdcb104d8da7a  fmt_part/fmt_part_func.sdc
        168316  cba786323ee6bba74d784c422f44251417229e3d65e9850bd0fcdcb104d8da7a  fmt_part/fmt_part_mbist.sdc
       4621759  ec68a41df156e9ac54bfe8d13408a4c6a636cdabf96aaa1a5c7f5427f0e7826a  fmt_part/fmt_part_physical.v
        248527  124349c4b72bcae5238d6fa48d7665d1187e330eb115302a53650903fd7ec4b8  fmt_part/fmt_part_scan_chains.txt
        168483  bdd49169e2392d773bb99e605ef6bef51051b8fa172a48412c9b70b1daef3b5e  fmt_part/fmt_part_shift.sdc
       1132493  23bf1573011e3202e72b3a9ac0ec9699d62f9743645ba0e6c3d7a33d4bce2661  fmt_part/fmt_part_slow_1p08V_125C.lib
      19863193  046a983f77ec34a9e6e2037b598a0184f41d85bcb069a0a6e24eefbe44768025  fmt_part/fmt_part_slow_1p08V_125C.spef
       1127773  73eaac29f1f1e874bd7e8b2522c48ab067e21410ad04d391f9e2ba6f8fad38ac  fmt_part/fmt_part_typ_1p20V_25C.lib
      19867419  1ff7cbc4987b4fb669b9b9893681d6034ecddaa46f77125f035fccf198961fe8  fmt_part/fmt_part_typ_1p20V_25C.spef
     164833008  a347584fb1569340b468e9ff45534b0648f31124f11e5257ff4b077716836b90  fmt_top/fmt_top.gds
        308314  5b488995a50f52c6483c828c3a1476f36e37384c4bb8cb3254771a2d39b2c434  fmt_top/fmt_top.lef
       1379841  632d1cd827f1ceef51626f95f496c068febaa91e84f0f77242fc3d61770978ec  fmt_top/fmt_top.v
       2289495  6ff3ff3a44647f30b71d9f4d95ccc5049eac329e9e44eab4237a968b5d7cbeaf  fmt_top/fmt_top_fast_1p32V_m40C.lib
      18338480  429dcae246fc59b0d00a28f9d3d8e5481406704c95869d2dc8369810d11bff3f  fmt_top/fmt_top_fast_1p32V_m40C.spef
        325379  1339d35a045eb9f4929715b9ffa4c07a29eac7b0d5116ebb8d1e9e80fb40f127  fmt_top/fmt_top_func.sdc
        325379  1339d35a045eb9f4929715b9ffa4c07a29eac7b0d5116ebb8d1e9e80fb40f127  fmt_top/fmt_top_mbist.sdc
      12947966  370ec4d2fb762911b1cfb9e8c19a2ae16ccc71e347567c199dbddb976dee63f0  fmt_top/fmt_top_physical.v
        115222  fb86a4a06d0d5607a8cdd66e4814ee3675c38f1b7457373054eb746ec13ac7f2  fmt_top/fmt_top_scan_chains.txt
        319014  84c0dc8a404bb799aeeb412add726ca1cbd3e77ed7201a78ef8b7aa989c2936a  fmt_top/fmt_top_shift.sdc
       2135232  6434ef7d0abe65aef9291c14402b08856142d66174d852b96022cc4130d56c55  fmt_top/fmt_top_slow_1p08V_125C.lib
      18329982  da1c716f35fb64982f8cc3de23ccd5f807fb7775053922caed80f6245eadd521  fmt_top/fmt_top_slow_1p08V_125C.spef
       2186742  b11558a9bcb531be7702ff3eaee5d07a95a90814a0d34f122de2554cb38a66d8  fmt_top/fmt_top_typ_1p20V_25C.lib
      18333589  31fd743139c43239d2f1f60310ad9e21666c9258ecb21ad5c2b6592156666fb8  fmt_top/fmt_top_typ_1p20V_25C.spef
  
  28 files, 353284785 bytes

The SPEF files differ from build to build only in their date line.

The integration notes (``doc/integration.rst``) say how to read them, with the keep-outs,
the taps and the IR share that the chip may take.

Known limitations
-----------------

Nothing is open in the sign-off sense. These limitations are known:

* Five control mutants of the partition survive, and the top's mutants stand exactly on
  their bar (26 of 30).
* Synthesis gates none of the register banks behind the reset synchronizers' test bypass.
  The flat gating share is 93.8% against the 90% target.
* The top's sign-off IR reading is 0.787% of its 0.9% share; more grid would need
  TopMetal2 that the partition's fill needs, or wider channels.
* The second TopMetal1 pair runs across the band north of the partitions too, which cost
  the top about 1,100 repair buffers.
* The partitions stand 18.90 um above the die's south edge, for the top's port buffers.
* The top's DRC runs without the kit's extra rules, as a release of over 10,000 cells
  does.
* Fault coverage of the scan chains is not measured, because no ATPG tool was used. BIST
  and stream fills in test mode are not simulated, and the activity runs for power are
  zero-delay with the project's own untimed SRAM models.
* SRAM power figures rest on the kit's Liberty tables and are estimates.
