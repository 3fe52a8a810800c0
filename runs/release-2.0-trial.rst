Release 2.0: trial of the 2.5 Gb/s grade at placement, path classes and fixes
==============================================================================

The grade runs release 1.2's RTL at 6.4 ns. We first timed release 1.2's routed layouts
with the grade's constraints, to see where the time goes, then synthesized and placed
both levels anew at 6.4 ns (scan flops, clock gates, OCV and uncertainty in) and classed
their worst setup paths in the functional mode at the slow corner. A path is classed by
what bounds it: a crossing between clocks, a reset (recovery), a port, the partition
interface at the top, an SRAM access, wire (wire and buffer delay over half the data
path) or logic depth. ``scripts/sta/trial_paths.tcl`` writes the paths and
``scripts/sta/path_classes.py`` classes them (300 paths a group).

Release 1.2 at 6.4 ns
---------------------

``make grade-released-paths`` times release 1.0.1's routed partition and release 1.2's
routed top with ``constraints/2g5`` at sign-off's slow extraction (capacitance x1.12):

=================== ============== ==========
class               fmt_part (ns)  fmt_top (ns)
=================== ============== ==========
partition interface                -0.464
wire                +0.585         -0.032
SRAM access         +0.041         -0.006
port                +0.695         +0.109
reset               +0.472         +0.324
logic depth         +0.632         +0.792
crossing                           +1.361
=================== ============== ==========

The top's worst path is the one named in release 1.0.1's record: the timing-set write
data from ``u_tsm_bridge.tsm_wdata[31]`` to ``u_part3``, 5.26 ns of wire and repair
buffers across 3.5 mm. The partition keeps +0.041 ns on its timing-set SRAM read.

The grade at placement
----------------------

``make grade-trial`` (synthesis, placement, ``trial-paths``), ideal clocks and placement
parasitics:

=================== ============== ==========
class               fmt_part (ns)  fmt_top (ns)
=================== ============== ==========
SRAM access         +0.200         -0.058
port                +0.847         +0.093
partition interface                +0.319
reset               +0.307         +0.374
wire                +0.683         +0.633
logic depth         +0.403         +1.096
crossing                           +1.499
=================== ============== ==========

Both levels are within 5% of the period (0.32 ns) before routing. Placed and repaired
against the new clock from the start, the timing-set bridge's write data path, which
bounds release 1.2 at 6.4 ns, is +0.723 ns here, and the wire class +0.633 ns. The top's worst class is the loop buffer's read: 5.53 ns
from the SRAM clock to its output at the slow corner, then a buffer and the vector
register's enable mux. The partition's worst is its own timing-set SRAM read.

Fixes by class
--------------

* SRAM access at the top: both levels were routed as placed, and sign-off's ``slack``
  check on the routed top (``--only slack``) failed at -0.073 ns, 10 of 3,560 endpoints,
  every one from a loop-buffer SRAM's ``A_DOUT`` to ``u_loop_buffer.vector``. The SRAMs'
  inputs had 0.93 ns or more to spare (the BIST inputs least), so the clock tree now taps
  both SRAMs' clock pins 0.5 ns before the mean arrival of the top's registers
  (``cts(taps)`` in ``flow/2g5/fmt_top.tcl``; the tap procedure in ``flow/cts.tcl`` now
  takes a sink without a Q pin). The same check then passed with +0.231 ns setup and
  +0.136 ns hold. This is useful skew within the insertion limit: the SRAMs are clocked
  earlier, not later.
* SRAM access in the partition: +0.200 ns at placement and +0.121 ns at sign-off; no
  change.
* Wire, port, partition interface, reset, logic depth and crossing: positive at placement
  by more than the routing loss seen on release 1.2, and positive after routing (below).
  No repeater or placement setting was changed for them.
* Port budgets in flat timing: the project's own flat check over both levels failed at
  -0.118 ns, ``vec_valid`` into ``u_sequencer.state`` (ten gates after a port wire of
  0.5 mm), which the level alone met with +0.319 ns. The budgets count from the mean
  clock arrival at the registers, and flat, 10,564 of the 12,015 registers are the
  partitions', which the tree clocked 0.5 ns after the top's (``cts(block_trim_offset)``
  0.45 ns, the 2.2 Gb/s grade's). That offset is there for the hold of the serializer
  outputs, which had 0.36 ns at the fast corner. At 0.1 ns the partitions come in
  0.35 ns earlier, flat setup is +0.103 ns, flat hold in shift at the fast corner rises
  from +0.007 ns (``s_axi_rdata``, the same cause) to +0.145 ns, and the serializer
  outputs keep 0.25 ns of hold.
* Antenna: sign-off's ``antenna`` check failed on ``scan_in[0]``, whose buffer stands
  500 um from the pin, with a ratio of 1,075 on TopMetal1. The flow keeps port nets from
  repair (``dplace(keep_port_nets)``), and that kept the antenna repair from adding a
  diode too. The grade's top now opens those nets to the antenna repair alone
  (``groute(repair_port_nets)``), which adds the diode; timing did not move.
* No RTL change was needed, so the grade has no RTL patch and every register of release
  1.2 is kept.

After routing
-------------

``make grade-routed-paths`` on the routed levels with the tree and sign-off's slow
extraction, after the fixes above:

=================== ============== ==========
class               fmt_part (ns)  fmt_top (ns)
=================== ============== ==========
port                +0.442         +0.177
SRAM access         +0.123         +0.224
wire                +1.167         +0.451
partition interface                +0.494
logic depth         +0.793         +0.666
crossing                           +1.012
reset               +0.129         +1.795
=================== ============== ==========

The top's worst path is ``vec_valid`` into the sequencer's state, now that the
partitions are clocked earlier and the level's mean arrival moved with them; the loop
buffer's read follows. The partition's worst is still its SRAM read, with its reset
recovery next (+0.129 ns). Sign-off's own figures are in the release record.

Not done here: hold is not classed (sign-off's hold slack is +0.156 ns in the partition
and +0.136 ns at the top at the fast corner), nor are the shift and memory BIST modes,
whose setup sign-off times at 40 ns and as the functional mode.
