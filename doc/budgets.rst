Partition port budgets
======================

Each data port of a partition on ``clk`` is registered right at its pin, and
so is the other end of its wire at the top. The top's broadcast register
drives ``sv_*`` across the band to all four partitions, the engine's refill
register drives ``rf_*``, and ``rs_*`` go to the top's return registers. The
top's core reset synchronizer drives ``rst_n``, which reaches every flop of
the partition. Each of these paths crosses the boundary once between two
registers, and has the period less the setup uncertainty, 8.695 - 0.26 =
8.435 ns, to share between the top and the partition. A budget is the part that lies outside the partition. Like the
top's own port budgets, it counts from the mean clock arrival at each level's
registers.

How we split it
---------------

We took the demands of both sides from the first placement of both levels, at
the slow corner with 5% derates, placement parasitics and ideal clocks. The
top was placed against timing views of the placed partition. The table gives
the worst path of each group over two trial runs. The reset tree came out at
2.7 ns in one and 3.7 ns in the other, where repair stopped once the slack
was positive.

=========  ===================================  ======  ========================================  =============
Ports      Top side                             Top     Partition side                            Inside
=========  ===================================  ======  ========================================  =============
``sv_*``   register to the farthest pin         2.9 ns  port buffer and register, with setup      1.2 ns
``rf_*``   engine register to the farthest pin  2.5 ns  port buffer and register, with setup      1.0 ns
``rst_n``  synchronizer to the four pins        2.8 ns  reset tree to 1,489 flops, with recovery  2.7 to 3.7 ns
``rs_*``   pin to return register, with setup   2.0 ns  result register and port buffer           1.0 ns
=========  ===================================  ======  ========================================  =============

The top must also carry the skew between the two levels, since the mean clock
arrivals of the top and of a partition need not line up. The specification
allows up to 0.8 ns of skew over both levels, and we charge all of it to the
top, whose tree is built against the partitions' latency. What is left over
is then split about evenly, and the reset, whose tree inside the partition
is large, gets a smaller budget than the data.

====================  ====  ===========  ===========  ===========  ================
Ports                 Dir   Budget max   Budget min   Inside       Spare, top/part
====================  ====  ===========  ===========  ===========  ================
``sv_*``, ``rf_*``    in    5.5 ns       0 ns         2.935 ns     1.8 / 1.7 ns
``rst_n``             in    4.5 ns       0 ns         3.935 ns     0.9 / 0.2 ns
``rs_*``              out   5.0 ns       0 ns         3.435 ns     2.2 / 2.4 ns
``ring_*``            both  25 ns        0 ns         14.74 ns     see below
``scan_*``            both  half period  0 ns         half period  see below
====================  ====  ===========  ===========  ===========  ================

For example, ``sv_current`` leaves the top's broadcast register 2.9 ns before
it reaches the farthest partition pin. With 0.8 ns of skew the top then uses
3.7 of its 5.5 ns, and the partition uses 1.2 of the 2.935 ns that it keeps.

The minimum budgets are zero, so each side must meet hold on its own, as if
the other side's part of the path had no delay.

The ring runs at 40 ns. A budget of 25 ns leaves each partition 14.74 ns
inside, and at least 10 ns for the top's wire between two neighbouring ring
segments, which the trial placement used less than 3 ns of. The scan ports
take half of their chain's period on either side (chain 0 on ``clk``, chain 1
on ``ring_clk``), less the uncertainty inside. Only the shift mode moves data
on them, and every chain ends next to its ``scan_out`` pin.

These budgets are the partition's own limits, in the partition's constraints
and its sign-off configuration, and they are not locked. They will be checked
again against the routed partition and the flat timing of both levels.
