Top: partitions against the top's mean arrival
==============================================

After routing, the serializer outputs missed hold by up to 0.47 ns::

  ser_drive[97] (output)                  4.22    3.75   -0.47 (VIOLATED)

Port budgets count from the mean clock arrival at the top's own registers, and the
ser_ outputs have a minimum delay of 0 against it. The registers behind them are inside
the partitions, whose clock arrived 0.2 to 0.5 ns before that mean, and their clock to
output time was not enough to cover it. The tree builder had balanced the partition pins
at their view's latency (1.30 ns at the slow corner), but routing added 0.58 ns to the
top's registers and only 0.35 ns to the paths to the partition pins.

The clock tree stage now adds buffers on each partition's clock pin until the registers
inside, at the latency that its view gives, arrive at the top's mean plus 0.45 ns. That
offset covers what routing adds to the top's tree beyond the partitions'. It also keeps
every partition input, which comes from a distribution register of the top, well clear
of hold.

================ ======================= ============== ===========
                 partition pins (slow)   inside         ser_ hold
================ ======================= ============== ===========
before           2.45 to 2.81 ns         3.75 to 4.11   -0.47 ns
after            3.13 to 3.28 ns         4.43 to 4.58   +0.09 ns
================ ======================= ============== ===========

The largest insertion at the slow corner is then about 4.6 ns inside the partitions,
within the 5.1 ns limit.
