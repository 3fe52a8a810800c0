Northwich-FMT integration notes
===============================

``fmt_top`` is delivered as one hard block. Its serializer outputs leave the south edge,
where the serializers abut it, and every other signal enters on the west edge. Inside it
four ``fmt_part`` partitions stand in a row along the south edge, ``u_part0`` at the west
end and ``u_part3`` at the east end. Ports and registers are defined in the interface
page, and sizes and budgets in the specification.

Outline and pins
----------------

The outline is fixed from the first synthesis and given by the block's LEF. The planned
core is about 4,960 by 1,640 um (specification, section "Floorplan").

====== =================================================================================
edge   ports
====== =================================================================================
south  the 576 ``ser_`` outputs, in four windows of about 414 um, one under the east part
       of each partition. Window p carries channels 2p and 2p+1. Three supply taps per
       net.
west   ``clk_core``, the three resets, ``tck``, the ``vec_`` stream and ``axi_phase``, the
       ``s_axi_`` port, the ``jtag_`` pins and the ``scan_`` ports (194 in all), above the
       partition row
north  three supply taps per net, and no signals
east   none
====== =================================================================================

Every ``ser_`` output is driven by a port buffer of the top from a register inside its
partition, and changes only on clk_core. The serializers see enable and strobe at zero
and every vernier at zero while a channel is idle, including during and after a core
reset.

Clocks
------

``clk_core`` (137.5 MHz) is the only functional clock port. Its insertion delay to any
register or SRAM clock pin is at most 5.1 ns at the slow corner, and the serializers'
clock must be balanced to the same insertion, because every port budget of the block
counts from the mean clock arrival at its registers. ``clk_axi`` is generated inside and
is not a port. ``tck`` (20 MHz) is asynchronous and reaches only the TAP.

In scan shift the tester drives ``clk_core`` at 25 MHz, and it then clocks every scanned
register of the block, the AXI domain included.

The AXI phase
-------------

The AXI4-Lite port runs at half the core rate on the internal ``clk_axi``. The AXI
master must run on ``clk_core`` and use ``axi_phase`` as its clock enable. ``axi_phase``
is high in the core cycle at whose end ``clk_axi`` rises, and the master samples the
block's outputs and changes its own outputs only on the core edges that end those
cycles. The AXI ports have 6.5 ns against ``clk_axi``, and ``axi_phase`` itself has the
stream's 3.6 ns against ``clk_core``.

``clk_axi`` stops low while ``axi_rst_n`` is asserted and restarts after the release.
The master must take the phase from ``axi_phase`` again after every AXI reset and never
count core cycles on its own.

Power
-----

The supply nets are VDD and VSS, with the SRAM array supply joined to VDD inside the
block. The block's grid is on TopMetal2 and is fed by six taps per net, three on the
north edge and three on the south edge, at a sixth, half and five sixths of the block's
width. The chip must connect every tap. The block's static IR limit (2% at 1.25 times
full-load power) counts from these taps inward. The drop of the chip's grid up to the
taps is the chip's own.

Resets
------

The three reset pins (``rst_core_n``, ``axi_rst_n``, ``trst_n``) are asynchronous and
active low, and each is synchronized inside to its own clock. Each must stay low for at
least two cycles of that clock while the clock runs. ``tck`` must therefore run while
``trst_n`` is low. At power-up all three are asserted, and no order of release is needed.
Each reset acts on its own domain only. The interface page lists what each does, and the
specification, section "Resets", gives the timing.

Test and BIST access
--------------------

All test control goes through the TAP (IEEE 1149.1, 4-bit instruction register, IDCODE
0x1F0A8001). TEST_CTRL bit 0 sets test mode and bit 1 starts a memory BIST run, and
BIST_STATUS gives the result.

For scan, load TEST_CTRL with test mode set, then shift the ten chains on ``scan_in`` and
``scan_out`` with ``scan_en`` high and ``clk_core`` at 25 MHz. ``scan_en`` does nothing
outside test mode. In test mode the reset pins act directly on the registers, without
their synchronizers. Chains 0 and 1 are the top's, and chains 2 + 2p and 3 + 2p belong
to partition p.

For BIST, stop the pattern, wait until no stream vector or timing-set access is pending,
and set TEST_CTRL bit 1. BIST_STATUS then shows the run (bit 20) and finally the fail and
done flags of each SRAM. A refused start shows in bit 21. A pass needs every done flag
set and every fail flag clear. The SRAM contents are undefined afterwards, so vectors
and timing sets must be loaded again.

Hand-off views
--------------

Both levels are handed over as the views below, built by the Makefile from a clean
checkout.

============ ==============================================================================
view         contents
============ ==============================================================================
GDS          the layout of ``fmt_top`` with the four partitions and ten SRAMs merged in,
             and the layout of ``fmt_part``
LEF          the abstract of ``fmt_top`` for the chip, and of ``fmt_part`` for the top
Liberty      timing views of both levels at the slow and fast corners
netlist      the final Verilog netlists of both levels, with scan chains stitched
SPEF         parasitics of both levels, one file per corner
SDC          the constraints of both levels for each mode (``func``, ``shift``, ``mbist``)
============ ==============================================================================

The SRAMs are the kit's ``RM_IHPSG13_1P_256x48_c2_bm_bist`` and
``RM_IHPSG13_1P_256x64_c2_bm_bist``, and the chip's own flow must read their views from the
kit.
