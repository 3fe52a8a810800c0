Northwich-FMT release 2.0
=========================

Release 2.0 of the edge formatter is commit 33a36cc. It is the 2.5 Gb/s speed grade:
the core clock runs at 156.25 MHz (6.4 ns), so the sixteen slices of a core cycle give
2.5 Gb/s per mask and the formatter starts 156.25 Mvectors/s. Its function is release
1.2's, cycle for cycle, and it drops into release 1.2's place: same outline, ports, pin
order and supply taps. Both levels are laid out anew from release 1.2's RTL at the new
clock; it is not an ECO of the 2.2 Gb/s layouts. Release 1.2 stays the 2.2 Gb/s grade and
still builds and signs off as it did.

The grade needed no RTL change. Its source copy is release 1.2's twice-patched copy with
one bench patch (``grade/bench-2g5.patch``), and it has its own build root
(``build/2g5``), constraints (``constraints/2g5``, one SDC a mode a level at 6.4 ns),
layout settings (``flow/2g5``), design files and sign-off configurations
(``signoff/fmt_part_2g5.toml``, ``signoff/fmt_top_2g5.toml``). The run records are
``runs/release-2.0-trial.rst`` (path classes and fixes), ``runs/release-2.0-bench.rst``,
``runs/release-2.0-equivalence.rst``, ``runs/release-2.0-power-period.rst``,
``runs/release-2.0-ci.rst`` and ``runs/release-2.0-signoff.rst``.

Verdict
-------

Release 2.0 was signed off at commit 33a36cc in two runs of ``make signoff
SIGNOFF_ARGS=--release`` on clean checkouts with empty build folders, split by grade
(``SIGNOFF_GRADES=2g2`` and ``2g5``) and run side by side, as the release plan allows
when one run would take too long (``runs/release-2.0-signoff.rst``).

==================== ============== ==================================================================
configuration        verdict        checks
==================== ============== ==================================================================
``fmt_part``         SIGNOFF PASS   31 passed; frozen, rebuilt and levels not applicable
``fmt_top``          SIGNOFF PASS   32 passed; frozen and rebuilt not applicable
``fmt_top_eco``      SIGNOFF PASS   33 passed; rebuilt not applicable
``fmt_top_eco2``     SIGNOFF PASS   33 passed; rebuilt not applicable
own checks, 1.2      pass           on release 1.2's layout: both ECO equivalences, reset, scan shift
                                    and capture, BIST, activity, insertion, gating, flat timing,
                                    power, IR and outline
``fmt_part_2g5``     SIGNOFF PASS   31 passed; rebuilt, levels and faults not applicable
``fmt_top_2g5``      SIGNOFF PASS   32 passed; rebuilt and faults not applicable
own checks, grade    pass           on the grade's layout: both equivalences with release 1.2's RTL,
                                    reset, scan shift and capture, BIST, activity, insertion,
                                    gating, flat timing, power, IR and outline
==================== ============== ==================================================================

Both runs started at 11:47 UTC on the same machine. The 2.2 Gb/s run rebuilt release
1.2 as released and took 274 minutes 7 seconds beside the other run (release 1.2's own
run took 152 minutes 58 seconds alone). The grade's run built both levels from the RTL
to filled GDS at 6.4 ns and took 118 minutes 28 seconds. ``[frozen]`` was met at both grade levels: no change of ports,
pins, pin order or outline against release 1.2's routed top, nor of ports or outline
against the released partition. ``signoff/pending`` has no row and ``signoff lock``
passes. The grade's configurations list no ``[[fault]]`` entry, so sign-off's ``faults``
check does not apply to them; the faults of the 2.2 Gb/s configurations run on the same
bench and own checks.

Targets of both grades
----------------------

Each figure is from the release run of its grade unless the row says otherwise; pairs
are VDD / VSS, or slow / fast corner. Release 1.2's figures are its own release run's
(770d6ef), and the 2.2 Gb/s run of this release gave each of them again, but for the top's control
mutants, 90% (18 of 20) against 95%, because the sign-off command draws the mutants in
each run and this draw left ``edge_start`` held low in the merge unit alive as well.

========================================= ================ ========================== ==========================
target                                    limit, 1.2 / 2.0 release 1.2 (7.272 ns)     release 2.0 (6.4 ns)
========================================= ================ ========================== ==========================
throughput, full load                     137.5 / 156.25   137.51 Mvectors/s          156.25 Mvectors/s
                                          Mvectors/s
vector to first mask slice                10 core cycles   9                          9
setup, slow with OCV, partition           0 ns             +0.801 ns                  +0.121 ns
setup, slow with OCV, top                 0 ns             +0.409 ns                  +0.198 ns
hold, slow / fast, partition              0 ns             +0.464 / +0.154 ns         +0.456 / +0.156 ns
hold, slow / fast, top                    0 ns             +0.419 / +0.116 ns         +0.457 / +0.139 ns
scan shift at 40 ns, top, setup / hold    0 ns             +3.289 / +0.116 ns         +2.987 / +0.139 ns
setup / hold, flat over both levels       0 ns             +0.407 / +0.107 ns         +0.103 / +0.145 ns
clock insertion, slow, flat               5.1 ns           4.452 ns                   4.419 ns
port skew at the top, clk_core, slow      0.5 ns           0.334 ns                   0.274 ns
IR at 1x, partition, sign-off             0.5% / 0.3%      0.105%                     0.125%
IR at 1x, top, sign-off worst node        0.9% / 1.1%      0.787%                     0.890%
IR at 1x, partition, own check            0.5% / 0.3%      0.085% / 0.070%            0.089% / 0.066%
IR at 1x, top, own check                  0.9% / 1.1%      0.662% / 0.652%            0.747% / 0.736%
IR at 1.25x, both levels, own check       2%               0.934% / 0.903%            1.045% / 1.003%
IR at 1.25x, sign-off sum                 2%               1.116% / 1.052%            1.269% / 1.188%
full load, own check (typical)            none             188.1 mW                   212.3 mW
power, sign-off (typ), part / top         none             48.4 / 217.5 mW            54.8 / 245.8 mW
idle standard-cell power / full load      15%              3.4%                       3.4%
two partitions / full load                65%              51.0%                      50.9%
flops behind clock gates, flat            90%              93.8%                      93.8%
mutants, all / control, partition         85% / 70%        100% / 75%                 100% / 75%
mutants, all / control, top               85% / 70%        86.7% / 95%                86.7% / 90%
cells, partition (plan 14,000)            21,000           14,537                     14,471
cells, top (plan 5,500)                   8,250            5,487                      5,483
cell area, partition / top                none             305,989 / 193,823 um2      307,575 / 183,811 um2
die area, partition                       841,500 um2      841,481 um2                841,481 um2
die area, top                             7,316,000 um2    7,315,551 um2              7,315,551 um2
DRC, LVS, antennas; outline               clean; none      clean; none                clean; none
========================================= ================ ========================== ==========================

The grade's setup and hold in every mode at every corner, at both levels, are in
``runs/release-2.0-signoff.rst``. Release 1.2's top hold is its fastest mode's (shift,
fast), and the grade's is the same mode's; the grade's functional hold at the fast corner
is +0.151 ns. Release 1.2's top is an ECO of release 1.0.1's, so its cell count is that
of the twice-patched RTL's resynthesis, while the grade's top was synthesized from that
RTL and laid out anew. The full load grows with the clock (7.272 / 6.4 = 1.136); the
grade draws 1.7 mW less than release 1.2's layout run at 6.4 ns, in its clock network
(``runs/release-2.0-power-period.rst``). The top's sign-off IR rose from 0.787% to
0.890%, within the grade's 1.1% share, and the partition's from 0.105% to 0.125%, within
its 0.3%.

How it closed
-------------

Timed with the grade's constraints, release 1.2's layouts miss by 0.464 ns at the top
(the timing-set bridge's write data to ``u_part3``, 5.3 ns of wire and buffers) and
keep +0.041 ns in the partition (``make grade-released-paths``). Synthesized and placed
anew at 6.4 ns, both levels were within 5% of the period at placement, the top's worst
class being the loop buffer's read (-0.058 ns) and the partition's its timing-set SRAM
read (+0.200 ns). Four fixes followed, each at its cause (``runs/release-2.0-trial.rst``):

* SRAM access at the top: the routed top missed by 0.073 ns on ten loop-buffer read
  paths at sign-off. Both loop-buffer SRAMs are now tapped 0.5 ns before the mean
  arrival of the top's registers (their inputs had 0.93 ns or more to spare), which gave
  +0.231 ns.
* Port budgets in flat timing: the flat check failed at -0.118 ns on ``vec_valid`` into
  the sequencer, because the partitions' registers, clocked 0.5 ns after the top's, pulled
  the mean arrival of all registers late. The partitions' clock pins are now trimmed to
  0.1 ns past the top's mean in place of 0.45 ns, which gave +0.103 ns flat, while the
  serializer outputs keep 0.25 ns of hold.
* Antenna: ``scan_in[0]``'s port net, kept from repair, got no diode (ratio 1,075 on
  TopMetal1). The antenna repair may now add diodes to kept port nets.
* The drop-in: every signal pin is taken from the released layouts
  (``flow/2g5/*_pins.tcl``, generated by ``scripts/pins_from_def.py``).

No multicycle or false path was added. Useful skew stays within the insertion limit
(the SRAMs are clocked earlier, not later).

What changed against 1.2
------------------------

Nothing of release 1.2's RTL, model, bench, copies, build roots or configurations
changed. The flow's scripts changed only where the grade needed a setting that release
1.2 does not set: the settings and constraints folders are variables
(``SETTINGS_DIR``, ``CONSTRAINTS_DIR``), the pin stage can take a released layout's pins,
a clock-tree tap may be an SRAM's clock pin, and the antenna repair may open kept port
nets. Rebuilt with these scripts, release 1.0.1's partition and top and both ECO tops
came out with DEFs equal to those of release 1.2's release build. The own checks now
take the core period from the constraints of the build they run on and their IR shares
from the level's limits, and the power check fails when the activity window ran at
another period than the constraints' ``clk_core`` (seen once,
``runs/release-2.0-power-period.rst``); release 1.2's own figures did not move. CI runs
the function checks of all six configurations and fails when a configuration's checks
ran nothing (``runs/release-2.0-ci.rst``).

Review findings G1 to G5
------------------------

=== ========================================================================================
G1  The split of the 2% is 1.1% (top) and 0.3% (partition) at 1x. Sign-off ``ir``:
    0.890% at the top (``u_part0``'s pins) and 0.125% in the partition; the own check's
    sum over both levels at 1.25x the grade's full load is 1.045% (VDD) and 1.003%
    (VSS) against 2%.
G2  The grade's top reads only its own partition's views (``build/2g5/fmt_part``) and its
    own constraints; the sign-off command timed it with them, and flat timing over both
    grade levels passed (+0.103 ns setup, +0.145 ns hold, 0 negative figures in six mode and corner
    pairs).
G3  The own checks take their period from the constraints; a power check on a window run
    at 7.272 ns failed against the grade's 6.4 ns; the grade's own power and IR ran at
    6.4 ns (full load 212.3 mW at 156.25 MHz, in the release run).
G4  ``grade/bench-2g5.patch`` derives the ``bist`` race window from the period (32 to 43
    at 7.272 ns, 39 to 50 at 6.4 ns) and fails a phase that never sees both outcomes. It
    changed nothing at 7.272 ns; the unscaled window failed at 6.4 ns
    (``runs/release-2.0-bench.rst``).
G5  ``[frozen]`` at both grade levels: ports, pins, pin order and outline of release 1.2's
    top, ports and outline of the released partition, all passed; the supply taps are
    release 1.2's coordinates.
=== ========================================================================================

Hand-off
--------

``make handoff`` writes two folders from the build of the release run: ``build/handoff``
with release 1.2's top and release 1.0.1's partition, as in release 1.2, and
``build/handoff-2g5`` with the grade's top and partition (``make handoff-2g2`` and
``make handoff-2g5`` write one each). Each holds, for both levels, the filled GDS, the
netlists with and without physical cells, SPEF and Liberty at the slow, typical and
fast corners, the LEF, the SDC of each mode and the scan chains, and ends with
``MANIFEST``: each file's size and sha256, the commit, where each level comes from, the
sign-off verdicts and the check of each timing view against its routed layout. The
manifests of the release runs follow; the sign-off verdicts they name are those runs'.

The 2.5 Gb/s grade (``make handoff-2g5``, 25 seconds after the grade's run)::

  Northwich-FMT hand-off

  commit: 33a36cc30e83ac9150d0c66df812ac9c2d03f159
  work tree: clean

  levels:
    fmt_part: the partition of the 2.5 Gb/s grade (build/2g5/fmt_part), laid out anew at 6.4 ns from release 1.2's RTL, signed off as fmt_part_2g5
    fmt_top: the top of the 2.5 Gb/s grade (build/2g5/fmt_top), laid out anew at 6.4 ns from release 1.2's twice-patched RTL with that partition, signed off as fmt_top_2g5

  sign-off verdicts:
    fmt_part_2g5: SIGNOFF PASS (release run, version 1.6d, all 19 inputs equal to this commit's)
    fmt_top_2g5: SIGNOFF PASS (release run, version 1.6d, all 43 inputs equal to this commit's)

  timing views against the routed layouts:
    fmt_part slow, 26 figures, largest difference 0.0018 ns, limit 0.010 ns, PASS
    fmt_part typ, 26 figures, largest difference 0.0016 ns, limit 0.010 ns, PASS
    fmt_part fast, 26 figures, largest difference 0.0011 ns, limit 0.010 ns, PASS
    fmt_top slow, 30 figures, largest difference 0.0072 ns, limit 0.010 ns, PASS
    fmt_top typ, 30 figures, largest difference 0.0020 ns, limit 0.010 ns, PASS
    fmt_top fast, 30 figures, largest difference 0.0014 ns, limit 0.010 ns, PASS

  files (bytes, sha256, path below build/handoff-2g5):
      40182530  d69963e2e6e3b6e2f733d1adc165288ea94320fba6e7204855030558e6a20ba8  fmt_part/fmt_part.gds
        138030  e973516f7a6d18d92c02c51378591e6d91b9d7664b12a3dd6122faf48081ea9d  fmt_part/fmt_part.lef
       2461783  a90bfb08119a88a78de03b3e1f8f771d56f85e32359dfb9682e318434df05543  fmt_part/fmt_part.v
       1118580  2a7bc7e9b1b84ab8b12ddfb32688d20aac3a338d98049fe7a23a646eb843663b  fmt_part/fmt_part_fast_1p32V_m40C.lib
      19919384  aa7cd6bca7640dff5c96fe898a76a711d6bfded6f79ba33e2cac570615ebd8df  fmt_part/fmt_part_fast_1p32V_m40C.spef
        169724  f77c6d0462469f981eaef2691f5c47d8efed2275dee734b85091fc0dcf29824a  fmt_part/fmt_part_func.sdc
        169724  f77c6d0462469f981eaef2691f5c47d8efed2275dee734b85091fc0dcf29824a  fmt_part/fmt_part_mbist.sdc
       4676458  b55e17670dc86aa7eda835801b15557d9750be0566d71b7809a869cc707839fe  fmt_part/fmt_part_physical.v
        248527  ee1a8307c6948485e06830d8572e12531c43005a288b613561da8212137beb9c  fmt_part/fmt_part_scan_chains.txt
        169891  8a7c7924df039acdd84b335c774b87a093fffc9a28e9e11d4726c86fcba8362d  fmt_part/fmt_part_shift.sdc
       1124688  9303ae55c5f70332cc7f0736671cbb34a4ada752991d2cb5d270b4d792d6a80e  fmt_part/fmt_part_slow_1p08V_125C.lib
      19906765  bcad7007c6bd652199dffab8e6b574f0c54be82072b24c3bbf89cbd514f415c3  fmt_part/fmt_part_slow_1p08V_125C.spef
       1114767  c363cb9e523cc72e05d83a3ac0d5214964808144b2ce1d995eb55d4c5c958c71  fmt_part/fmt_part_typ_1p20V_25C.lib
      19910317  733194ecf8957bf6687620801b36a38a07b5827bcb075d14f11c82447b3cbd6d  fmt_part/fmt_part_typ_1p20V_25C.spef
     163982560  eb757ea66772de4962659eb95cd97147e8422feb3708bd694791af34595cde95  fmt_top/fmt_top.gds
        306116  0ced55ea01332070c359a6a1388e2bf3f457860300fbc484a0462abb5907ea8b  fmt_top/fmt_top.lef
       1316702  6b8972009f9d78a651f37cfdea2ed675d12084aade52ae26844446f6f192160e  fmt_top/fmt_top.v
       2285056  372e36723f242882a4c88d129b3b04736e7805b67e60c10060722183b32b9b12  fmt_top/fmt_top_fast_1p32V_m40C.lib
      17397087  0588603c7d8f33097b92f4d5b123f6fa41cc10824bff48b3a86ee3b4ff8bca67  fmt_top/fmt_top_fast_1p32V_m40C.spef
        322837  ab576b6073c89da94fded6ebb42540ce650ba75ac31fe44dee26b194e7c3c662  fmt_top/fmt_top_func.sdc
        322837  ab576b6073c89da94fded6ebb42540ce650ba75ac31fe44dee26b194e7c3c662  fmt_top/fmt_top_mbist.sdc
      12848652  84187a8d6dc5fe646a10a3d91652d47f9ebf3fd7a2300be398316d5f9ad9683c  fmt_top/fmt_top_physical.v
        115222  f7790162345fb88f27b284a0382e8206cce2721622cc7a50fa591e998b8badde  fmt_top/fmt_top_scan_chains.txt
        323700  57f6c027d340abf07483b4925fb4062fbd289ecddd7d87882f57e399c72f713e  fmt_top/fmt_top_shift.sdc
       2135057  b6d58c3161cc3bd6aa61ca610f0ae81572ae04f535891dd992f51eabcf705dcb  fmt_top/fmt_top_slow_1p08V_125C.lib
      17389442  435f72d5a456b626622c5ab0b783a14e9e7be75cc14d6150a1666b0f28069305  fmt_top/fmt_top_slow_1p08V_125C.spef
       2281659  0539f647ccf13c647540a7602f4943f5ce5c9bc095b2550421b9086bd27bdf36  fmt_top/fmt_top_typ_1p20V_25C.lib
      17392745  fdad0e2532ff3e395af81b5a0ff3925fed3dcdb73b1df066bf84bb23000082c9  fmt_top/fmt_top_typ_1p20V_25C.spef

  28 files, 349730840 bytes

The 2.2 Gb/s grade (``make handoff-2g2``, 33 seconds after its run)::

  Northwich-FMT hand-off

  commit: 33a36cc30e83ac9150d0c66df812ac9c2d03f159
  work tree: clean

  levels:
    fmt_part: the partition of release 1.0.1 (build/fmt_part), signed off as fmt_part
    fmt_top: the release 1.2 ECO (build/eco2/fmt_top) of release 1.1's routed top (build/eco/fmt_top, signed off as fmt_top_eco), which is itself the release 1.1 ECO of release 1.0.1's routed top (build/fmt_top, signed off as fmt_top); release 1.2's top is signed off as fmt_top_eco2

  sign-off verdicts:
    fmt_part: SIGNOFF PASS (release run, version 1.6d, all 18 inputs equal to this commit's)
    fmt_top: SIGNOFF PASS (release run, version 1.6d, all 42 inputs equal to this commit's)
    fmt_top_eco: SIGNOFF PASS (release run, version 1.6d, all 43 inputs equal to this commit's)
    fmt_top_eco2: SIGNOFF PASS (release run, version 1.6d, all 43 inputs equal to this commit's)

  timing views against the routed layouts:
    fmt_part slow, 26 figures, largest difference 0.0024 ns, limit 0.010 ns, PASS
    fmt_part typ, 26 figures, largest difference 0.0013 ns, limit 0.010 ns, PASS
    fmt_part fast, 26 figures, largest difference 0.0009 ns, limit 0.010 ns, PASS
    fmt_top slow, 30 figures, largest difference 0.0085 ns, limit 0.010 ns, PASS
    fmt_top typ, 30 figures, largest difference 0.0050 ns, limit 0.010 ns, PASS
    fmt_top fast, 30 figures, largest difference 0.0018 ns, limit 0.010 ns, PASS

  files (bytes, sha256, path below build/handoff):
      40179842  1d1b5cc4adfbbbb5e38cf4e7d837fc6795a0a1d3410332a42323ef56a0c7b2df  fmt_part/fmt_part.gds
        139698  ad73d52ef4ab504958ef46a74062037f3a95da697961dad2b1e638f33eb48d40  fmt_part/fmt_part.lef
       2429172  c88ce4c8c6154927fded650cd8ab9b043ee4ecc99ab78adcf06f42c4be88a437  fmt_part/fmt_part.v
       1126066  ce8b54107776b1bbf04ec245a3451d280a8cec6fb0a8deb1860586728426ca5e  fmt_part/fmt_part_fast_1p32V_m40C.lib
      19876085  c94e4c8cd9b2e0594d9fc0e50bc136063c01f712283417bc8fe999ada75e370d  fmt_part/fmt_part_fast_1p32V_m40C.spef
        168316  cba786323ee6bba74d784c422f44251417229e3d65e9850bd0fcdcb104d8da7a  fmt_part/fmt_part_func.sdc
        168316  cba786323ee6bba74d784c422f44251417229e3d65e9850bd0fcdcb104d8da7a  fmt_part/fmt_part_mbist.sdc
       4621759  ec68a41df156e9ac54bfe8d13408a4c6a636cdabf96aaa1a5c7f5427f0e7826a  fmt_part/fmt_part_physical.v
        248527  124349c4b72bcae5238d6fa48d7665d1187e330eb115302a53650903fd7ec4b8  fmt_part/fmt_part_scan_chains.txt
        168483  bdd49169e2392d773bb99e605ef6bef51051b8fa172a48412c9b70b1daef3b5e  fmt_part/fmt_part_shift.sdc
       1132493  23bf1573011e3202e72b3a9ac0ec9699d62f9743645ba0e6c3d7a33d4bce2661  fmt_part/fmt_part_slow_1p08V_125C.lib
      19863193  13440d2d98384ced8966d07225a0e7282c2c3c2c402b22b9fafe9c4d9ed4047b  fmt_part/fmt_part_slow_1p08V_125C.spef
       1127773  73eaac29f1f1e874bd7e8b2522c48ab067e21410ad04d391f9e2ba6f8fad38ac  fmt_part/fmt_part_typ_1p20V_25C.lib
      19867419  6b633c5f448413d8081efe970b1c652fb2839423221f730340fa4a53ef699553  fmt_part/fmt_part_typ_1p20V_25C.spef
     164840000  cfb412d064ad5cedeaf8986e397886a00de64c342eed784f5caed5a032c0304a  fmt_top/fmt_top.gds
        308314  5b488995a50f52c6483c828c3a1476f36e37384c4bb8cb3254771a2d39b2c434  fmt_top/fmt_top.lef
       1380522  9b11a6ef1f069bc71a62620d8786243d28b3c35fa5187d7d5af71a6a712af34b  fmt_top/fmt_top.v
       2289539  9cde73369528f884db78f180d41658bade113bc2d40f5eab14d4eac30c776ce4  fmt_top/fmt_top_fast_1p32V_m40C.lib
      18346525  49c236a41c132f729e65ba13b4a1b78e3d351cbfda8584fc97f0a16b371eb066  fmt_top/fmt_top_fast_1p32V_m40C.spef
        325379  bbb4f19dfaa6ee5937c10c8b497db68b2dd3e137e87e96c03b2da4a8bf33b2d8  fmt_top/fmt_top_func.sdc
        325379  bbb4f19dfaa6ee5937c10c8b497db68b2dd3e137e87e96c03b2da4a8bf33b2d8  fmt_top/fmt_top_mbist.sdc
      12948668  edafb30e8aca38b8124ebcef2f1438da2448dbb00bdcac589024b4e29830b3b2  fmt_top/fmt_top_physical.v
        115222  fb86a4a06d0d5607a8cdd66e4814ee3675c38f1b7457373054eb746ec13ac7f2  fmt_top/fmt_top_scan_chains.txt
        319014  84c0dc8a404bb799aeeb412add726ca1cbd3e77ed7201a78ef8b7aa989c2936a  fmt_top/fmt_top_shift.sdc
       2135271  2be301f31844ed9c81b070ebe8b9ac7a7423214d2d7fa6da4d8e2db1a1677958  fmt_top/fmt_top_slow_1p08V_125C.lib
      18338015  75ea3143dd531ada8e0f51c191843946e29ff35a8f7e211b7f6e06c1daac208d  fmt_top/fmt_top_slow_1p08V_125C.spef
       2186720  591d8e848afdf40b6235804750a95781630075677496890e0ff3c02ebefc47d7  fmt_top/fmt_top_typ_1p20V_25C.lib
      18341662  ecab4121c388c52d215862cd4ef4a37e36bd3ed6efa0dc789ce0989fe819f86f  fmt_top/fmt_top_typ_1p20V_25C.spef

  28 files, 353317372 bytes

Open items
----------

The README lists every open item; G-1 to G-9 are new with the grade. In short:

* ``bist``'s first ``tck`` phase starts its scan after an AXI write rather than on a
  ``tck`` edge, so its meeting point spreads over about eight cycles at 6.4 ns; seed 1,
  which the bench and sign-off use, sees both outcomes, but seeds 7, 76 and 94 of 1 to
  100 miss the collision there and fail the new check.
* Throughput is exactly the target (156.25 Mvectors/s) with no margin, since the
  formatter starts one vector a cycle.
* The partition's scripted repair on the routed database lowered its worst setup from
  +0.227 ns to +0.131 ns while it cleared endpoints inside its margin; sign-off reads
  +0.121 ns.
* The grade's configurations list no fault entry, so sign-off's ``faults`` check does
  not apply to them.
* The routed partition's and the top's equivalence runs go without the checker's guard
  on clock and reset pulses (the scan lockup latches have no partner in the RTL), scan
  is held off, and the grade's synthesized netlists are proved equal to the grade's copy
  by sign-off's ``equiv`` rather than to release 1.2's copy by the equivalence checker
  (the copies' RTL is the same); the routed netlists are proved equal to release 1.2's.
* Mutants that survive: at the top the four all-module survivors and the quiet-count
  control survivor of release 1.2, and ``edge_start`` held low where the merge unit drops
  the tails at a run's start (the same draw left it alive at release 1.2's top too),
  which by reading the RTL the top cannot reach; in the partition release 1.2's five control
  survivors. The grade's bench patch adds no test for them.
* The loop-buffer SRAMs are clocked 0.5 ns early, and the serializer outputs keep
  0.25 ns of hold at the fast corner in flat timing, against 0.36 ns with the 2.2 Gb/s
  grade's partition trim.
