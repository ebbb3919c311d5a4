Partition clock branch
======================

On the top signed off at 098305c (``signoff-atria_ics-3``) the four
partition clock pins were routed to arrive at 1.524, 1.389, 1.886 and
1.866 ns at slow (``u_part0`` to ``u_part3``), 0.3 to 0.75 ns earlier than
the tree's placement estimate of 2.14 to 2.25 ns. The ECO then trimmed them
by 5, 6, 1 and 2 buffer stages, aiming from a placement-era delay of
0.103 ns a stage, and the skew over both levels came out at 0.737 ns, 63 ps
inside the 0.8 ns limit. This record finds the cause, fixes it in the flow
and measures the fix on a trial of the top.

Cause
-----

We traced ``clk`` from its pin to each partition clock pin on the tree
stage's database with the placement estimate, and on the routed database
with the flow's own extraction (the same rules and corner scaling as
sign-off, which read the same resistances on these nets). For ``u_part0``::

    placement estimate (cts.odb)
      clkbuf_1_0_1_clk   (1631,1213)                       -> delaybuf_72_clk/A    1.246
      delaybuf_72_clk    (1515,1217)                       -> clkbuf_leaf_0_clk/A  1.453
      clkbuf_leaf_0_clk  (1080,1251)  fanout 3             -> u_part0/clk          2.170
    extracted (final.odb)
      clkbuf_1_0_1_clk   (1631,1213)  1080 um M3 599 M5 471 -> delaybuf_72_clk/A    0.942
      delaybuf_72_clk    (1515,1217)   653 um M3 586 M2 67  -> clkbuf_leaf_0_clk/A  1.149
      clkbuf_leaf_0_clk  (1080,1251)   783 um M3 661 M2 123 -> u_part0/clk          1.524

The tree builder had put each partition clock pin on a leaf shared with a
few of the top's flops, and the leaf buffer sat at the cluster's centre,
660 to 800 um from the pin. A partition clock pin is a load of 0.33 pF, so
these nets are dominated by wire resistance, and the estimate and the
extraction disagree on exactly that. Capacitance agrees (``report_net`` on
``clknet_leaf_0_clk``: 0.152 pF of wire estimated, 0.148 pF extracted), but
the platform's clock wire resistance is 2.49 ohm/um, while the extraction
reads 538 ohm over the 783 um of that net. Over the whole routed top:

=====================  ==========  ===============  ============
Clock nets             Nets        R extracted      C extracted
=====================  ==========  ===============  ============
50 to 200 um           252         2.90 ohm/um      0.187 fF/um
200 to 500 um          115         1.30 ohm/um      0.184 fF/um
over 500 um            42          0.78 ohm/um      0.169 fF/um
=====================  ==========  ===============  ============

The clock nets run 57% on Metal3 and 32% on Metal2, where the kit's sheet
resistance gives 0.52 ohm/um. Short nets read more a micron because their
vias and pin access add about 250 ohm a net, which matters little into a few
fF. Each long leaf into a partition pin therefore read 0.3 ns too slow, and
the north pair, on the longest leaves, the most. The slew at the pins was
0.40 to 0.43 ns as routed (1.03 ns on the estimate), which also adds to the
latency inside a partition.

Fix
---

Two changes, both in the flow:

- Clock wires are estimated at 0.78 ohm/um, the extraction's figure for
  clock nets over 500 um, at both levels. Capacitance stays the platform's.
- The partition clock pins come off the tree before it is built and get a
  branch of their own (flow/cts_partitions.tcl): a root buffer at the centre
  of the four pins, fed from the ``clk`` pin, and a ``sg13g2_buf_16`` 20 um
  from each pin, on wires of equal length. The balance step treats the
  branch as one group.

The global-route estimate uses the platform's per-layer resistances (Metal2
2.54 and Metal3 1.54 ohm/um), which are as far off, and reads the partition
pins 0.4 ns late (1.22 ns on the trial below). We left them alone, since
they also set the signal repair at global route that both levels were
closed with.

Trial
-----

The top was built again from the placement of ``signoff-atria_ics-3``
(commit 8760b4d with the two changes, 4 threads), through the tree, global
and detailed route, and extracted. The partition's own tree was also rebuilt
with the new clock resistance from its placement and routed: its view's
clock paths moved from 1.410-1.792 ns to 1.380-1.792 ns at slow, and the
global-route slack from +0.48 to +0.59 ns.

::

    tree stage (estimate)
      clock balance: 7 buffers, sinks 2.227 to 2.846 ns (0.618 ns, window 0.600 ns)
      partition_clock_driver_0..3 -> u_part0..3/clk   0.885 0.885 0.884 0.885
    global route (estimate)
      clock clk partitions: 4 pins, arrival 1.219 to 1.225 ns, mean 1.222 ns
    first detailed route, extracted
      port -> partition_clock_root/A  1162 um                     0.251
      partition_clock_root -> drivers  792 um                     0.550 0.550 0.553 0.552
      drivers -> u_part0..3/clk        2 to 17 um                 0.807 0.807 0.811 0.809

The flat clock report on that layout, with the routed partition and its
sign-off parasitics, at slow::

    clock     corner  sinks   min ns   max ns  skew ns    pin ns inside ns
    clk       slow    8820    2.150    2.692    0.543     0.787     1.848

===============================  ======================  ==============
Figure at slow                   ``flat-3``              trial
===============================  ======================  ==============
Partition pins                   1.857 to 1.957 ns       0.807 to 0.811
                                 (after 14 trim stages)  (no trim)
Insertion over both levels       4.023 ns                2.692 ns
Skew over both levels            0.737 ns                0.543 ns
Inside a partition               1.840 ns                1.848 ns
===============================  ======================  ==============

The latency inside a partition did not come in with the sharper edge
(1.848 ns against the view's 1.706 ns). The partition adds it whatever
drives the pin, so the specification now derives the split of insertion
from these figures (specification, "Clocks, scan and modes"). The trial did not run
the ECO, fill or sign-off; the full run from an empty build does.
