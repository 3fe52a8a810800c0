Top: port buffers, port skew and hold after routing
===================================================

The first sign-off runs of the top's timing groups (``--only`` slack, electrical,
clocks) on the routed layout found four kinds of miss. Setup was met throughout.

::

  fail port_buffers: 576 ports meet logic with no buffer or pad between: ser_drive[0], ...
  fail port_skew/func/slow_1p08V_125C/clk_core: 1.5828 ns (at most 0.5), u_clock_reset.divider$_DFF_P_/CLK at 2.374, mean 3.957
  fail slew/func/typ_1p20V_25C: 498.8 ps (at most 150), scan_lockup_1/GATE_N
  fail hold/func/slow_1p08V_125C: -0.084531 ns (at least 0), u_axi_regs.view_fill_addr[1]$_DFFE_PP0P_/Q to u_axi_regs.s_axi_rdata[1]$_DFFE_PP0P_/D

Serializer ports. The partitions stood on the die's south edge, so each ser_ port was
joined straight to a partition pin and the top had nowhere to put its port buffer. The
partitions are now lifted by four rows (15.12 um), as the floorplan in the specification
has it. They keep no halo toward the south edge, the row that touches them is cut, and
the three rows below hold the 576 port buffers, each under its own pin. The floorplan
check follows the lift and traces each port through its buffer to the partition pin.

Divider. The divider is clocked from an early tap on purpose and it is on a port path
(the axi_rst_n input), so it is listed under ``[[timing.offset]]`` with that reason.

Tap slew. The tapped net is an upper net of the tree and reached the divider and its
lockup latch over a long wire. Each tap now gets a buffer of its own beside the sinks
that it moves.

AXI phase register. The tree had left it 0.74 ns after the mean, a port register on the
3.6 ns axi_phase budget. It is tapped like the divider, toward 0.4 ns before the mean,
which its tap buffer and wire take up (0.54 ns after the mean with a target of the mean
itself).

Hold in the AXI domain. The hold repair ran on global-route estimates with 0.1 ns of
margin, and routing took about 0.09 ns of it and sign-off's extra 12% of capacitance at
the slow corner the rest. A new ECO stage (``11_eco``) repairs hold on the extracted
routed design at the slow and fast corners with 0.15 ns of margin, then places and
routes the touched nets incrementally.

================ ======== ======== ============== ============ ==============
run              setup    hold     port_buffers   port_skew    clock slew
================ ======== ======== ============== ============ ==============
first            +0.717   +0.015   576 ports      1.58 ns      pass
lifted, taps     +0.267   +0.020   pass           0.74 ns      498.8 ps
tap buffers      +0.716   +0.027   pass           0.54 ns      pass
mean-0.4, ECO    +0.554   +0.134   pass           pass         pass
================ ======== ======== ============== ============ ==============

Slack is sign-off's worst over all modes and corners (ns), with the partitions timed by
their Liberty views.
