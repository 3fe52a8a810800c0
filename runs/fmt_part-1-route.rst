Partition: first routed layout
==============================

The partition was taken from detailed placement through the clock tree, global route
and detailed route for the first time. Routing closed with no router violations and no
antenna violations, and global routing ended without overflow (7 gcell edges over the
adjusted capacity, all with free tracks).

The routing stage's own report then showed a hold miss of 0.65 ns into the SRAM data
pins, where the stage before had shown +0.10 ns::

  u_channel1.u_sram.u_macro/A_DIN[52]    1.96    1.31   -0.65 (VIOLATED)
     0.005    0.069    0.304    1.180 ^ access_wdata[52]$_DFF_PN0_/Q

The net behind that pin has 534 um of wire, but the timer saw 5 fF on it. The
extraction had run, and its SPEF held 0.12 pF for the same net, but the extracted
values are not annotated until the SPEF is read back. The routing stage now writes the
SPEF and reads it again before it reports, and the partition views read the same file.

====================== ========= ========= ==========
slow corner, func      WNS (ns)  TNS (ns)  hold (ns)
====================== ========= ========= ==========
before (no SPEF read)  +0.986    0.000     -0.650
after                  +0.787    0.000     +0.260
====================== ========= ========= ==========

Only the slow corner was timed in this stage; the fast corner was left to sign-off.
