Partition port budgets
======================

Each data port of a partition on ``clk`` is registered right at its pin, and
so is the other end of its wire at the top. The top's broadcast register
drives ``sv_*`` across the band to all four partitions, the engine's refill
register drives ``rf_*``, and ``rs_*`` go to the top's return registers. The
top's core reset synchronizer drives ``rst_n``, which reaches every flop of
the partition. Each of these paths crosses the boundary once between two
registers, and has the period less the setup uncertainty to share between
the top and the partition. The constraints carry the 125 MHz grade, so that
is 8.000 - 0.26 = 7.740 ns. A budget is the part that lies outside the
partition. Like the top's own port budgets, it counts from the mean clock
arrival at each level's registers. A split that closes at 8.000 ns also
closes at the specification's longest period of 8.695 ns, where the path has
8.435 ns.

How we split it
---------------

We took the demands of both sides from the first placement of both levels
(run ``trial-place``), at the slow corner with 5% derates, placement
parasitics and ideal clocks. The top was placed against timing views of the
placed partition. The table gives the worst path of each group over two
trial runs. The reset tree came out at 2.7 ns in one and 3.7 ns in the
other, where repair stopped once the slack was positive.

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
top, whose tree is built against the partitions' latency.

The data budgets are the ones we set at 8.695 ns, so the 0.695 ns that the
grade takes comes out of the partition's side. That side is a port buffer
and a register, and it keeps at least 1.0 ns to spare, while the top's side
crosses the band to the farthest of four partitions and keeps the 1.8 ns it
had. The reset cannot give up time inside, because its tree reaches every
flop of the partition. With its old budget of 4.5 ns it would keep 3.24 ns,
less than the 3.7 ns that the tree took in one trial. Its inside therefore
stays at 3.94 ns, and its budget moves to 7.740 - 3.94 = 3.8 ns. That
leaves the top 3.0 ns after the skew for the 2.8 ns from its synchronizer
to the four pins.

====================  ====  ===========  ===========  ===========  ================
Ports                 Dir   Budget max   Budget min   Inside       Spare, top/part
====================  ====  ===========  ===========  ===========  ================
``sv_*``, ``rf_*``    in    5.5 ns       0 ns         2.240 ns     1.8 / 1.0 ns
``rst_n``             in    3.8 ns       0 ns         3.940 ns     0.2 / 0.2 ns
``rs_*``              out   5.0 ns       0 ns         2.740 ns     2.2 / 1.7 ns
``ring_*``            both  25 ns        0 ns         14.74 ns     see below
``scan_*``            both  half period  0 ns         half period  see below
====================  ====  ===========  ===========  ===========  ================

For example, ``sv_current`` leaves the top's broadcast register 2.9 ns before
it reaches the farthest partition pin. With 0.8 ns of skew the top then uses
3.7 of its 5.5 ns, and the partition uses 1.2 of the 2.240 ns that it keeps
(7.740 - 5.5). At 8.695 ns the partition keeps 2.935 ns for the same path.

The minimum budgets are zero, so each side must meet hold on its own, as if
the other side's part of the path had no delay.

The ring runs at 40 ns in both grades. A budget of 25 ns leaves each
partition 14.74 ns inside, and at least 10 ns for the top's wire between two
neighbouring ring segments, which the trial placement used less than 3 ns
of. The scan ports take half of their chain's period on either side (chain 0
on ``clk``, chain 1 on ``ring_clk``), less the uncertainty inside. That is
4.0 ns for chain 0 in ``func`` at 8.000 ns, but only the shift mode, at
40 ns, moves data on them, and every chain ends next to its ``scan_out`` pin.

At the measured arrivals
------------------------

Release 1.2 as signed off gives the clock arrivals that the split rests on.
In the flat clock report of run ``flat-eco1-1`` the partition clock pins are
reached 0.865 ns after the ``clk`` pin and a partition's flops at most
1.783 ns after that, so no later than 2.648 ns. The top's ``clk``
flip-flops are clocked from 2.210 to 2.728 ns (the ECO's report in the
same build, record "Release 1.2"), and the skew over both levels is 0.539 ns. A path between a top
register and a partition register therefore loses at most 0.539 ns to the
clocks, which is 0.261 ns less than the 0.8 ns that the split charges to the
top.

Those records do not repeat each group's delay on either side of the pin,
so the demands above are still the trial's. What release 1.2 does give is a
bound. The partition signs off at +0.515 ns (run ``signoff-solve_part-10``)
on a lane path, so no port path inside uses more than its 8.695 ns inside
budget less 0.515 ns, which is 2.420 ns for ``sv_*`` and ``rf_*`` and
2.920 ns for ``rs_*``. Both bounds lie above the inside budgets at 8.000 ns,
so they do not show on their own that the grade closes. The flat run
(``flat-eco1-1``) passes every path across a partition's edge at 8.695 ns,
but its summary gives the worst crossing over setup and hold together
(0.202 ns), not the setup slack of those paths. The reset's recovery path
has no figure of its own in the records. The trial at 8.000 ns through the
clock tree measures every group again, and the budgets are checked against
the routed partition and the flat timing of both levels.

These budgets are the partition's own limits, in the partition's constraints
and its sign-off configuration, and they are not locked.
