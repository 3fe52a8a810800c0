Top: divider tap moved up the tree
==================================

The first whole sign-off run of the top came back OPEN, with every layout, timing and
deck check passing, but its clock figures showed the AXI registers well behind the
core registers at the slow corner::

  clock_arrival_clk_axi_func_slow_1p08V_125C_ns 4.805
  clock_arrival_clk_core_func_slow_1p08V_125C_ns 3.619

The divider had been tapped at 2.0 ns, and its tap buffer put it at 2.5 ns. The branch
behind it (clock to output, the clock mux and the AXI tree) took another 2.2 ns after
routing, not the 1.3 ns that the placement estimate had given. At 4.8 ns the AXI
registers stood 0.3 ns from the 5.1 ns insertion limit, and every path between the AXI
registers and the core carried 1.2 ns of skew.

The tap target was moved to 1.0 ns, which picks a net near the root of the tree by the
west edge. The divider then arrives at 1.3 ns, and the AXI registers come in with the
core registers. Nothing else changed.

======================= ============ ============ ========== ========== =============
tap target              AXI mean     core mean    setup      hold       latest sink
======================= ============ ============ ========== ========== =============
2.0 ns                  4.805 ns     3.619 ns     +0.714     +0.107     4.81 ns
1.0 ns                  3.645 ns     3.704 ns     +0.879     +0.133     4.2 ns
======================= ============ ============ ========== ========== =============

Means and slack are sign-off's at the slow corner (slack over all modes and corners, in
ns). The latest sink is the flow's own report at the slow corner with nominal
extraction, partitions' registers counted at their pin plus the 1.25 ns latency of their
view.
