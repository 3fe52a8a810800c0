Top: whole sign-off runs
========================

The top was run through every sign-off check four times. The partition stood in as its
abstract LEF, its GDS and its three Liberty views, and its own run had passed DRC and
LVS on the same GDS file.

===== =============================== ================================================
run   layout                          result
===== =============================== ================================================
1     divider tapped at 2.0 ns        OPEN: every layout, timing and deck check passed;
                                      bench rows pending; AXI registers 1.19 ns late
2     divider at 1.0 ns, new RTL      FAIL: rtl (the RTL gained a STICKY register after
                                      this synthesis), gatesim reset_core on netlists
3     resynthesized                   stopped: electrical (below)
4     scan-out gates and port nets    see the table below
===== =============================== ================================================

Run 3 found two new electrical misses on a layout that had otherwise not changed::

  fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst scan_out_gate_7/X 625.9 fF (at most 600)
  fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axi_wdata[4], vec_valid

The AND that holds a partition's scan output low outside shift stood beside the
partition, so the long wire to the west edge hung on its output, which is constant in
the functional mode that repair works in. The gate now stands at the port, and the long
wire is on the partition's own output net, which repair sees. Timing repair had also
removed the buffers of two input ports; the nets between ports and their buffers are
now kept (``dplace(keep_port_nets)``).

Results of run 4, ``SIGNOFF OPEN fmt_top (not signed off): 29 passed; open: levels``.
Only ``levels`` is open, because the partition's own run is OPEN on its mutants row.

=============================== ================== ==================
figure                          slow               fast
=============================== ================== ==================
setup slack, func (ns)          +0.682             +2.516
hold slack, func (ns)           +0.437             +0.153
hold slack, shift (ns)          +0.437             +0.135
clk_core mean arrival (ns)      3.663
clk_axi mean arrival (ns)       3.205
=============================== ================== ==================

======================================= ==================
figure                                  value
======================================= ==================
die (um)                                4724.16 x 1548.54
cell area, no fill (um2)                182,253
utilization (cells and partitions)      51.0%
router markers, DRC, LVS                0, pass, pass
antenna (check_antennas, strict deck)   0, 0
power at typical, workload (mW)         16.47 (9.77 in the partitions)
static IR drop from the six taps        0.087% (1.04 mV)
port skew (ns)                          0.234
======================================= ==================

The latest clock arrival that the flow reports at the slow corner with nominal
extraction is 4.09 ns (a partition pin at 2.84 ns plus the partition's 1.25 ns), against
the 5.1 ns limit. The strict antenna deck of the kit's notes was run on the GDS of run 2
and found nothing; the layout of run 4 differs from it by the resynthesized AXI
registers, eight scan-out gates and two port nets, and was not checked with it again.
