First full pass of both levels
==============================

Both levels were taken from the RTL to GDS with the flow's clock tree,
routing and finishing stages, and ``signoff`` was run on each whole, the
partition first. The partition's second run (``signoff-solve_part-2``) was
repeated with ``--record`` for runs/signoff.csv; the top's run left out DRC.
The flow scripts are those of the commit that adds them, except the last
repair margins named in the partition sign-off record. The top's layout was
synthesized before the engine's change to the fallback command, so its
``rtl`` and ``gatesim`` items compare it with newer RTL and fail.

``solve_part``::

    FAIL  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.39668 ns (at least 0), round/round_shift[0]$_DFFE_PP_/Q to round/rs_voltage[26]$_DFF_P_/D; 6 of 3293 endpoints miss
    FAIL  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 4 pins over; worst port/column[4]$_DFF_P_/D 2.74 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 6 pins over; worst port/slot[1]$_DFF_P_/Q 335.7 fF (at most 300)
    SIGNOFF FAIL solve_part (not signed off): 26 passed; failed: slack, electrical

``atria_ics``::

    FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.22825 ns (at least 0), u_engine/stamp_update[0]$_DFFE_PN0P_/Q to u_engine/walk[7]$_DFFE_PN0P_/D; 18 of 8173 endpoints miss
    FAIL  routing      5 of 6 items passed
        fail shorts: 2 shorts: VSS to the obstruction of u_part0 on Metal1 at 1260.793 1387.370 um, VDD to the obstruction of u_part0 on Metal1 at 1260.793 1391.040 um
    FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: net5971 on Metal3 at output5972/A (ratio 623.24, at most 200.00)
    FAIL  equiv        5 of 6 items passed
        fail macros: 4 of 2172 macro inputs differ from the synthesised netlist: u_part3/scan_in[1], u_part2/scan_in[1], u_part1/scan_in[1], u_part0/scan_in[1]
    SIGNOFF FAIL atria_ics (not signed off): 20 passed; failed: gatesim, equiv, rtl, crossings, routing, antenna, slack, electrical, levels, record; not run: drc

The crossings failed only for want of ``[[crossing]]`` entries, which were
then written and pass (``--only crossings``).

==========================  ==============  ==============
Figure                      ``solve_part``  ``atria_ics``
==========================  ==============  ==============
Setup WNS, slow, func       -0.397 ns       -0.228 ns
Hold WNS, fast              +0.022 ns       +0.001 ns
Die                         1,689 x 934 um  3,478 x 2,321 um
Utilization                 56.1%           86.4% with partitions
Cell area                   253,194 um2     427,877 um2
Power, workload             6.18 mW         41.3 mW
Static IR drop              0.087%          0.172%
Clock latency (own regs)    2.07 ns         3.52 ns
DRC, LVS                    clean, clean    not run, clean
Cells over both levels                      71,333
==========================  ==============  ==============

The project's clock report over both levels (``make clock-report`` on both
final netlists with the sign-off runs' parasitics; the table is in this
folder) gives an insertion of 4.03 ns at slow, within 5.1 ns, but a skew of
1.39 ns, over the 0.8 ns limit: the top's return registers are clocked at
4.03 ns and the partitions' earliest flip-flops at 2.64 ns. The top's tree
must be balanced against the partitions' latency rather than built on its
own.

What these runs call for:

* the partitions' ring-chain inputs tied low in the RTL and stitched by the
  flow fail ``equiv``: the RTL should carry the chain order through the
  partitions, and the flow stitch the top's ring flip-flops after them,
* the top's tree balanced to the partitions,
* the column channel of the partition is the cause of its remaining misses,
  and of the Metal2 derating of 0.1 that its routing needed,
* the band had to grow to 120 rows to route, which takes the die to 1.50:1.

Flat timing over both levels (``make flat-timing`` on the same netlists and
parasitics, one session a mode and corner) reads setup WNS -0.358 ns
(TNS -7.68 ns) at slow in ``func`` and hold WNS -0.032 ns at fast, on
``u_part1/round/rs_voltage`` into the top's return register. Every path
that crosses a partition's edge meets setup with 0.70 ns to spare. The
summary is in this folder.

Not run: DRC at the top, the scan shift simulation and the four-state check
on these final netlists.
