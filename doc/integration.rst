=================
Integration notes
=================

Atria-ICS is delivered as one hardened block, ``atria_ics``, with its four
``solve_part`` partitions already placed inside it. This page is for the
engineer who places it in the chip: what it needs around it, what it hands
over and what software must do after a reset. The ports are listed in the
Atria-ICS interface, and the behaviour in the Atria-ICS specification and
plan.

Hand-off views
==============

``make handoff`` collects the views of both levels in ``build/handoff/``
from the routed databases that sign-off judged (each level after its ECO), so
it runs after ``make signoff``. Nothing in that folder is committed. Its
``manifest.txt`` lists every file with its size, sha256, source database
and sign-off run, and the commit it was collected at. The target stops when
a sign-off run judged another database or read another GDS, LEF or Liberty
than the one handed over.

==============================  =============================================
View                            Content
==============================  =============================================
``atria_ics.gds``               assembled layout, partitions and SRAMs merged
``solve_part.gds``              partition layout
``<level>.lef``                 abstract: outline, pins and obstructions
``<level>_<corner>.lib``        timing views at slow, typical and fast, each
                                written with one corner loaded
``<level>.v``                   final netlist; at the top the partitions are
                                instances of ``solve_part``
``<level>_<corner>.spef``       parasitics from the flow's own extraction
``<level>_<mode>.sdc``          stand-alone constraints, ``func`` and
                                ``shift``
``<level>_pins.def``            pin assignment as a pins-only DEF
``<level>_pins.csv``            every signal and supply pin shape with
                                direction, layer, edge and place in um
``solve_part_placements.csv``   each partition pin at the top in ``u_part0``
                                (R0), ``u_part1`` (MY), ``u_part2`` (MX) and
                                ``u_part3`` (R180)
``reports/flat_timing/``        flat timing over both levels in both modes,
                                setup at slow and hold at fast
``reports/clock_report.log``    insertion and skew over both levels
``manifest.txt``                what each file is and where it came from
==============================  =============================================

The committed constraints pick their mode from ``SIGNOFF_MODE`` and take the
mean clock arrival from the sign-off command's helper, which an integrator
does not have. The stand-alone files are therefore written by ``write_sdc``
from the routed database, with every corner's parasitics loaded and clocks
propagated. Port delays count from the register clock pin nearest the mean
insertion at all three corners (``-reference_pin``). Times are in ns and
capacitances in pF. ``make handoff`` loads each file in a plain ``sta``
session with an empty environment and fails on any warning. For example,
the top at slow in ``func`` reads:

.. code-block:: tcl

   read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
                 RM_IHPSG13_2P_256x32_c2_bm_bist} {
       read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
   }
   read_liberty solve_part_slow.lib
   read_verilog atria_ics.v
   link_design atria_ics
   read_spef atria_ics_slow.spef
   read_sdc atria_ics_func.sdc

``make handoff-trial`` runs this session for each mode and corner and holds
the worst setup and hold slack within 2% of the ``clk`` period (0.160 ns)
of the top's sign-off run. On the build of runs ``signoff-solve_part-7`` and
``signoff-atria_ics-5`` the largest difference was 0.002 ns (run record
"Hand-off trial").

Clocks and resets
=================

``clk`` runs at up to 125 MHz (8.000 ns, the 125 MHz grade since release 2.0; the
specification's longest period is 8.695 ns, 115 MHz) and ``ring_clk`` at up
to 25 MHz, unrelated to each other. Both enter on the south edge, in the channel between ``u_part2``
and ``u_part3``. The block builds its own trees from these pins. The four
partition clock pins are driven by a branch of their own from the middle of
the band, and the top's tree is balanced against the partitions' internal
latency. The chip's tree therefore sees one clock pin per clock, with the
insertion below from the pin to every flip-flop and SRAM clock pin of both
levels (flat clock report of run ``flat-10``, release 2.0.1):

==============  ==========  ===================  ==========
Clock           Corner      Insertion, ns        Skew, ns
==============  ==========  ===================  ==========
``clk``         slow        2.243 to 2.832       0.589
``clk``         typical     1.421 to 1.786       0.365
``clk``         fast        0.953 to 1.241       0.288
``ring_clk``    slow        1.362 to 1.640       0.278
``ring_clk``    typical     0.859 to 1.049       0.190
``ring_clk``    fast        0.579 to 0.721       0.142
==============  ==========  ===================  ==========

The budget is 5.1 ns of insertion and 0.8 ns of skew. The chip's tree should
deliver ``clk`` to the pin early by the block's mean insertion, so that the
block's registers are clocked with the logic that exchanges data with it.
Its port budgets count from that mean arrival. Alternatively the ports can
be timed with the block's Liberty views, which carry the insertion.

Both resets are active low and may be asserted at any time without a clock.
Each is released inside the block through a two-flop synchronizer on its own
clock. A core reset leaves the stamp SRAM contents undefined, so software
must run the start-up sequence below after each one. A ring reset alone
changes no configuration and does not disturb traffic.

Port timing
===========

Budgets count from the mean clock arrival at the registers inside the block,
and every port is driven by a buffer inside the block. The resets may be
asserted at any time. Inside the block each reaches its flip-flops within
one core cycle of the pin (a maximum delay of 8.000 ns), and is released
through a synchronizer. The views and the
stand-alone constraints assume a drive of ``sg13g2_buf_4`` and a load of
20 fF on every port.

=====================================  =========================  ==========
Ports                                  Budget                     Clock
=====================================  =========================  ==========
``me_*`` inputs, ``ob_ready``          arrive by 3.5 ns           ``clk``
``me_ready``, ``ob_*`` outputs         valid 4.3 ns after         ``clk``
``ring_*``                             20 ns either way           ``ring_clk``
``rst_n``, ``ring_rst_n``              asynchronous, any time     none
``scan_*``                             half the shift period      both
=====================================  =========================  ==========

Pin assignment
==============

Pins are on Metal2 to Metal5, 0.2 um wide and 0.8 um deep, on the cells'
track grid. The model engine's pins (``me_*``) are on the west edge from
946 to 1,305 um, below the tag SRAM. The output block's pins (``ob_*``) are
on the east edge from 1,055 to 1,233 um, between the engine's two SRAMs.
Both alternate between Metal3 and Metal5. Clock, resets, ring and scan pins
are on the south edge in the channel between the south partitions, on
Metal2 and Metal4, with ``clk`` in their middle. ``<level>_pins.def`` and
``<level>_pins.csv`` in the hand-off give every pin's place.

The partition has one pin assignment for all four placements: its 456
signal pins are in the east half of its south edge in R0, so they face the
band and lie near the die's vertical centre line in every placement.
``solve_part_placements.csv`` gives each partition pin's place at the top.

Floorplan, keep-out and supplies
================================

The block is 3,668.16 x 2,305.80 um (1.591:1), fixed at RTL freeze. Its
routing uses Metal1 to Metal5 and its supply grid TopMetal1 and TopMetal2,
so the chip must not route over it. Chip cells and wires should keep
10 um from its edges, the halo the block keeps around its own macros, so
that its side pins can be reached on Metal3 and Metal5 and its south pins on
Metal2 and Metal4.

``VDD`` and ``VSS`` are TopMetal2 straps, 2.2 um wide, running east to west
over the whole block at a pitch of 75.6 um, 30 of ``VDD`` and 31 of ``VSS``.
They reach the block's west and east edges, and the block's supply pins are
their ends: a 2 um long pin on TopMetal2 at each end of each strap, 60 for
``VDD`` and 62 for ``VSS``. The chip's grid must join every strap at both
ends, on TopMetal2, with straps of the same width at the same heights or
wider. ``atria_ics_pins.def`` in the hand-off gives each feed point. Below
the straps, TopMetal1 straps at the same pitch run north to south in the
band and channels and feed the rails. Each partition's supply pins are its
own TopMetal1 straps, which the TopMetal2 straps join by vias, and the top's
SRAMs get a Metal5 grid of their own.

The static IR drop budget is 3% of the supply a rail over both levels,
shared as 1.5% at the top and 1.5% inside a partition. Sign-off computes the
top's drop from the strap ends, so it includes the straps' own resistance
along the whole 3,668 um. The chip's grid must keep its own drop at the
strap ends within the remaining budget of the chip.

The drop that sign-off computed on the 1.1 candidate (runs
``signoff-atria_ics-6`` and ``signoff-solve_part-8``), and on 1.0's layout
when it was fed the same way:

==============================  ================  ==========================
Layout                          Static drop       Worst point
==============================  ================  ==========================
top, 1.1 candidate              0.504% (6.05 mV)  ``VSS`` at 2,173, 1,160 um
top, 1.0 fed at the strap ends  0.463% (5.56 mV)  ``VSS`` at 2,356, 1,054 um
one partition                   0.103% (1.24 mV)  ``VDD`` at 1,286, 363 um
==============================  ================  ==========================

The worst point lies in the band under the engine, about 1,500 um from the
nearer edge. Top and partition together drop 0.61%, against the 3% a rail
over both levels.

Antenna protection
==================

Every partition input, the clocks included, has an antenna diode inside the
partition, fixed in the first row straight above its pin and joined to the
pin on the pin's own layer (Metal2 or Metal4), so that it protects every
gate behind the pin while the top's wires are etched. ``make diode-joins``
checks that join on the routed partition. The partition's LEF states for
each pin the gate area and the diffusion area behind it
(``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on the pin's layer). A
chip-level antenna check of the block's abstract therefore sees what lies
behind each pin. The figures below are those of the 1.1 LEF (d2de2dd).

==================================  =====  ======================  ======================
Partition pins                      Count  Gate area, um2          Diffusion area, um2
==================================  =====  ======================  ======================
Inputs (diode above the pin)        352    0.109 to 0.361          2.0154 (the diode)
``scan_en`` (two diodes)            1      0.575                   4.0308
``scan_mode`` (diode, no gate)      1      none                    2.0154
``clk`` and ``ring_clk``            2      2.902 and 1.451         2.0154
Outputs                             100    none                    0.7086 (the driver)
==================================  =====  ======================  ======================

The top's own gates that a partition drives each have a diode beside them
in the top.

Spare cells
===========

Both levels carry spare cells for metal-only fixes, 144 at the top in four
islands and 144 in every partition in three, each with its own tie cells
(the plan's "Spare cells" section gives the mix and places). They are named
``spare_*`` in the handed-over netlists and layouts. Their inputs are tied
low and their outputs are open, so a netlist check that flags unloaded
outputs or constant registers may list them and can leave them out by that
name. The spare flip-flops have a tied clock and appear as unclocked
registers in a timing check.

==========  =======  ===================================  =========================
Level       Island   Beside                               Holds
==========  =======  ===================================  =========================
atria_ics   lookup   ``u_lookup``                         36 spares and 11 ties
atria_ics   collect  ``u_collect``                        36 spares and 11 ties
atria_ics   engine   ``u_engine``                         36 spares and 11 ties
atria_ics   ring     ``u_ring``                           36 spares and 11 ties
solve_part  stream   the partition's port and stream      48 spares and 13 ties
                     control
solve_part  lanes    the MAC lanes (``g_lane[*]``)        48 spares and 13 ties
solve_part  bank     the bank interface (``g_bank[*]``)   48 spares and 13 ties
==========  =======  ===================================  =========================

A metal-only change to a delivered block keeps every layer up to and
including Cont and the cells' places, and may touch Metal1 to Metal5 and
Via1 to Via4 only. TopMetal1, TopMetal2 and their vias carry the supply
grid and stay as delivered. Such a change is made and signed off in this
project as an ECO on the routed database, with its RTL change as a patch in
``eco/`` and a sign-off configuration of its own whose ``[frozen]`` table
keeps the base layers (Atria-ICS specification and plan, "Metal-only
changes"). The chip then receives new metal masks only.

Power
=====

Power comes from sign-off's simulation of the testbench's workload on the
final netlists with extracted parasitics, at 125 MHz and the typical corner
(runs ``signoff-atria_ics-10`` and ``signoff-solve_part-12`` of release 2.0.1).
The workload solves on hits with ``me_valid`` high, which is the block's
busiest normal operation. At 115 MHz release 1.2 drew 38.42 mW and 5.76 mW.

==========================  ===========
Level                       Power, mW
==========================  ===========
``atria_ics`` with its      41.76
four partitions
one ``solve_part``          6.23
==========================  ===========

Software start-up
=================

After every core reset, software must:

1. poll the ring status until ``flush running`` is clear,
2. write all 136 base words and every stamp word (unused ones as zero),
3. issue a flush, which clears ``stamps changed``,
4. set the output shift,
5. clear status,
6. issue a fallback build and poll until ``fallback ready`` is set,
7. read ``pivot fault`` before the model engine sends its first step.

``me_ready`` stays low until step 6 has finished. Before each command,
software polls ``mailbox busy``. To change the stamps while steps continue,
software writes the words and then flushes. Rebuilds are held off between
the first write and the flush, and misses are solved from slot 0 meanwhile.

Because status was cleared before the fallback build, ``pivot fault`` at
step 7 belongs to the fallback inverse in slot 0, which every miss uses. If
it is set, the base words are wrong, and software corrects them and repeats
from step 3. A ``pivot fault`` that appears later, together with
``stamps changed``, means that a miss rebuild met a non-positive pivot and
was discarded. The block keeps solving, hits from the inverses already
cached and everything else from slot 0, and starts no rebuild until software
has corrected the stamps and flushed. Clear status then clears
``pivot fault``. In release 1.1 such a rebuild was kept, and its wrong
inverse was served on every hit on that state until a flush.

Test
====

In scan shift (``scan_en`` and ``scan_mode`` high, both clocks at 25 MHz) the
block has seven chains, from ``scan_in[N]`` to ``scan_out[N]``. Chains 0 and
1 hold the top's ``clk`` flip-flops, chains 2 to 5 the ``clk`` flip-flops of
``u_part0`` to ``u_part3``, and chain 6 every ``ring_clk`` flip-flop of the
partitions and then of the top.

======  ==========  ==============================================
Chain   Length      Flip-flops
======  ==========  ==============================================
0       1,519       the top's ``clk`` flip-flops (1,518 before release
                    2.0, which adds ``rebuild_fault`` to the top)
1       1,518       the top's ``clk`` flip-flops
2 to 5  1,441 each  one partition's ``clk`` flip-flops
6       419         every ``ring_clk`` flip-flop, partitions first
                    (417 before release 2.0.1, which adds the core
                    reset synchronizer on ``ring_clk``)
======  ==========  ==============================================

The resets must be held inactive during shift, since the reset
synchronizers pass their pins straight through in scan mode. Clock gates
are open while ``scan_en`` is high. The SRAMs have no BIST connection: their
BIST inputs are tied off inside the block and ``A_DLY`` is tied high, so
the chip's memory test cannot reach them.

Metal fill
==========

The block is delivered with filler cells in every free site but without
metal fill, and the kit's density rules were not run on it. The chip's fill
must bring every layer of the block's area within those rules.
