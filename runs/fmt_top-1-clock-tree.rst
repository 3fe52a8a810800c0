Top: first clock tree
=====================

The first tree of the top balanced every clk_core sink, the partitions' clock pins
included, at their own latency from the partition views. The AXI branch hangs behind
the divider, which the tree treated as an ordinary sink, so the AXI registers came
1.3 to 1.6 ns after the core registers::

  insertion: latest 4.985 ns at u_axi_regs.reset_wait[2]$_DFFE_PP0P_/CLK
  Latency 1967.8 - 3404.6 ps, skew 1436.8 ps

That is within the 5.1 ns limit but leaves almost nothing for routing, and it puts a
1.5 ns skew on every path between the AXI registers and the core.

The clock tree stage now moves the divider's clock pin up its own branch to the tree
net that arrives nearest 2.0 ns (a tap near the west edge), with a buffer of its own
beside the divider. The AXI registers then arrive with the core registers.

Moving the divider broke the scan chain in two places, because the chain had been
stitched on the tree as it was before. The flop after the divider in chain 0 missed hold
by 0.77 ns, and once a lockup latch stood there the latch, still clocked from the old
branch, missed by 0.89 ns::

  scan_lockup_1/D (sg13g2_dllrq_1)        3.58    2.69   -0.89 (VIOLATED)

The stitching now treats the tapped divider as a branch of its own, first in chain 0,
with a lockup latch after it, and the tap moves that latch's clock together with the
divider's.

===================== ============== ============= ===========
                      AXI registers  core mean     hold (ns)
===================== ============== ============= ===========
before                4.5 to 5.0 ns  3.3 ns        -0.765
after                 3.9 to 4.1 ns  3.7 ns        +0.030
===================== ============== ============= ===========

Figures are from the flow's own timing at the slow corner with placement estimates.
