===========
Release 1.2
===========

Release 1.2 discards a miss rebuild that meets a pivot at or below zero
(Atria-ICS specification and plan, "Discarded rebuild"), made as a
metal-only ECO on the spares of release 1.1's routed top. This record covers
how the change was built from the spares, what it changed in the layout,
what we tried to keep the changed masks down, and the sign-off of the ECO.
Rebuilding the base itself is in the record "Release 1.1 rebuilt as the
ECO's base".

The change in the gates
=======================

In the RTL (eco/eco1.patch) the change is one flip-flop in ``gj_engine``,
``rebuild_fault``, cleared by the invalidating tag write and set by the
reciprocal unit's fault outside a fallback build, and the gating of
``tag_write_valid``, ``rebuild_done`` and the stamps-changed flag's input
with it. eco/eco1.tcl finds the gates of 1.1 by query (the registers
``rebuild_done``, ``stamps_changed``, ``fallback_build`` and the reciprocal
unit's ``fault``, and the nets ``tag_write_valid`` and ``tag_write_grant``)
and takes, for each new gate, the free spare of its cell nearest to the
pins it joins, from the engine's island or the lookup's. Every one came from
the engine's island, because the lookup's one load of ``tag_write_valid``
(``u_lookup/_1177_``) was placed beside the engine, 2,200 um from the tag
SRAM.

===================  ================  ==============================================
Spare                Cell              Use
===================  ================  ==============================================
``spare_engine_11``  ``dfrbp_1``       ``rebuild_fault``, a plain flop outside the scan chains
``spare_engine_5``   ``inv_1``         ``fallback_build`` inverted
``spare_engine_4``   ``inv_1``         VALIDATE phase (``tag_write_valid``) inverted
``spare_engine_21``  ``a21oi_1``       fault held or set
``spare_engine_9``   ``a21oi_1``       fault cleared by the invalidating write
``spare_engine_0``   ``nand2_1``       ``rebuild_done`` gated by the fault
``spare_engine_16``  ``inv_1``         ``rebuild_done`` gated by the fault
``spare_engine_1``   ``nand2_1``       discard
``spare_engine_13``  ``nand2_1``       ``stamps_changed`` set by a discard
``spare_engine_17``  ``inv_1``         ``stamps_changed`` set by a discard
``spare_engine_12``  ``nand2_1``       the lookup's ``tag_write_valid`` gated by the fault
``spare_engine_28``  ``inv_1``         the lookup's ``tag_write_valid`` gated by the fault
===================  ================  ==============================================

``stamps_changed`` resets to 1, so synthesis stores it inverted
(``stamps_changed$_DFFE_PN1P_``), and the discard pulls its D low. That flop
stands 650 um west of the engine's island, so two of the new nets are long.

The flop's clock is a leaf of ``clk`` with buffers only above it, fewer than
8 sinks and every sink inside the window of the other ``clk`` flip-flops.
The script picked ``clknet_leaf_64_clk_regs`` (2 sinks, arriving at
2.370 ns at slow against a window of 2.210 to 2.728 ns), and the core reset
net ``net4399`` (7 loads, 8 after). The ECO checks that the spares it took
are exactly those of eco/eco1_spares.txt, which the floorplan check, the
clock report and the scan simulation read.

What changed
============

``scripts/eco_changes.py`` compares the DEF before and after::

    cells: 0 added, 0 removed, 0 moved or changed
    nets: 29 with changed connections (13 new, 0 gone), 39 with changed wires
    special nets: unchanged
    masks changed: 9 (Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5)

The 29 nets are the 13 new ones, the 8 spare tie nets that lost an input,
the clock leaf and the reset net, and the 6 nets of 1.1 that gained or lost
a pin. The detailed router also moved the wires of 10 neighbours
(``net9776``, ``net9791``, ``net9797``, ``u_engine/_1960_`` and six nets of the
engine's datapath). TopMetal1, TopVia1, TopMetal2 and TopVia2 are unchanged,
so the ECO needs 9 new masks out of the kit's 14 metal and via masks.

Keeping masks down
==================

We tried two ways to keep Metal4, Metal5 and their vias unchanged, and
neither served:

- Closing Metal4 and Metal5 to the global router (adjustment 1.0) keeps every
  new guide on Metal1 to Metal3, but the detailed router still left the
  guides for Metal4 and Metal5, for the touched nets and for the neighbours
  it moved, so the masks stayed at 9. Setting the routing layers to Metal3
  and below stops both routers on the partitions' Metal4 pins and on the
  guides of nets that the ECO does not touch.
- Holding every other net as special wiring, so that only the changed nets
  can move, was tried on the partition with six nets on Metal2 and Metal3.
  From the database the detailed router crashed while writing access
  points (``drt::io::Writer::updateDbAccessPoints``). From DEF it routed, but
  left one Metal2 spacing violation between a routed net and a held one
  that 64 iterations did not clear, in 28 minutes. The scripts of that
  trial were not kept.

So the ECO routes with the flow's own settings. On a base built with the
other mirroring of two partition flops (record "Release 1.1 rebuilt as the
ECO's base"), the long net ``eco1_stamps_changed_d`` broke the antenna rule
at Metal3 (ratio 344 against 200) with Metal4 and Metal5 closed, and 497
with them open, since its gate end runs on Metal3 below a jump to Metal4.
No diode can be added in metal only. The ECO routes such a net once more
with the upper layers closed and stops if a violation is left. On the
release base the first route is clean (0 routing and 0 antenna
violations), so that round did not run.

Sign-off of the ECO
===================

The run of record is ``make signoff THREADS=8 RECORD=1`` in a fresh clone
at 0ad7b7f with ``build/`` an empty folder, started at 23:59 and ended at
03:14 with exit status 0 (194 minutes, the machine shared with other runs). It builds release 1.1 at both levels, signs off the partition, and
then runs release 1.1's top sign-off with the project's checks beside the
ECO with its own sign-off and checks. Two commits landed while it ran
(82cb812 and 612c29a: the bench's last edits in eco/eco1.patch, ``except``
in the ECO's configuration, and the strict antenna target for the ECO), and
the clone was brought to them before the ECO's stages read them. No input
of a release 1.1 stage changed between 0ad7b7f and 612c29a.
The ECO's base check reported::

    base check OPEN: first difference at solve_part grt.odb, ... (10 of 36 entries differ, 0 missing); only databases differ, every GDS, view and netlist equals the list's, and the difference is listed in signoff/pending

The sign-off lines of the run::

    SIGNOFF PASS solve_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS atria_ics: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS atria_ics_eco1: 30 passed; not applicable: lock, rebuilt, faults, record

On the ECO's configuration ``equiv`` compares the routed netlist with the
patched RTL resynthesised, ``rtl`` and the bench and gate simulation run
the patched bench, and ``frozen`` reads::

    PASS  frozen       10 of 10 items passed
    base_layers, pins, ports, outline, clock_tree, layer/TopMetal1, layer/TopVia1, layer/TopMetal2, layer/TopVia2: 0 changes
    note: clock_tree: frozen.except allows 1 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 39

Without the ``except`` entry, ``frozen`` names that one change:
``spare_engine_11 (was on spare_engine_tie10.L_LO, is on
clkbuf_leaf_64_clk_regs.X)``. The goal of at most 39 rerouted nets was added
after the run, from its figure, and the release run below holds it.

The project's checks on the ECO'd top, with the used-spare list, all pass::

    flat timing PASS: func setup WNS 0.361 TNS 0.000, func hold WNS 0.058 TNS 0.000, shift setup WNS 3.706 TNS 0.000, shift hold WNS 0.058 TNS 0.000, worst crossing 0.202 ns, 0 failures
    clock report PASS: clk insertion 2.728 ns (slow), skew 0.539 ns (slow), ...; 9218 flip-flops (spare flip-flops: 59 left out, 1 used and measured) and 20 clock pins of 19 SRAMs; limits 5.1 ns and 0.8 ns; 0 failures
    scan sim PASS: chain lengths 1518 1518 1441 1441 1441 1441 417 ..., 1646 shifts, 2016 reset nets watched, 1 used spare flops outside the chains, 0 failures
    xcheck PASS: me_ready, ob_valid, ob_hit and scan_out checked in 402 clk cycles, ring_out in 85 ring_clk cycles after reset, 0 unknown
    PASS spares: 4 islands of 36 spares each, 188 spare cells with their ties, 12 used as listed with their inputs driven and outputs loaded, the rest tied and open
    atria_ics slew: least slack at u_lookup/u_tags/u_macro/A_DIN[8], 0.5004 against 0.5952 (15.9% of its limit left)
    atria_ics capacitance: least slack at u_engine/work_memory/macro/A_DOUT[9], 0.0416 against 0.0640 (35.0% of its limit left)
    diode joins PASS: each of 356 inputs reaches its gates only with its diode, on its pin's layer and every layer above

The used flop is a plain ``sg13g2_dfrbp_1`` outside the scan chains, so the
chains and their lengths are those of 1.1. The four-state reset check runs
the patched RTL.

``signoff run signoff/atria_ics_eco1.toml --release`` on the same build,
after the run's figures were committed (7d9eacf), gives ``SIGNOFF PASS
atria_ics_eco1: 31 passed``, the goal on rerouted nets and the record
among them. The strict
antenna reading of the ECO'd GDS (``make antenna-strict-eco1``) finds the
same 4 gate polygons over 200 as release 1.1, all within 220 and all at
bank 0's SRAM inputs inside the partition. The hand-off views made from
the ECO'd top (``make handoff-trial HANDOFF_TOP=eco1``) time the top within
2 ps of its sign-off at every corner in both modes, against a limit of
0.174 ns. The excerpts of these runs are kept with this record in
runs/release-1.2.

Before and after
================

Release 1.1's top and the ECO'd top from the same run (setup at slow,
hold at fast, in mode ``func``; flat timing and the clock report over both
levels):

==============================  ==================  ==================
Figure                          1.1                 1.2 (ECO)
==============================  ==================  ==================
Top setup WNS                   +0.300 ns           +0.295 ns
Top hold WNS                    +0.063 ns           +0.063 ns
Flat setup, ``func``            +0.366 ns           +0.361 ns
Flat hold, ``func``             +0.058 ns           +0.058 ns
Flat setup, ``shift``           +3.700 ns           +3.706 ns
Clock insertion, ``clk``        2.728 ns            2.728 ns
Clock skew, ``clk``             0.539 ns            0.539 ns
Flip-flops measured             9,217               9,218 (the used flop)
Power, workload, typical        38.43 mW            38.42 mW
IR drop                         0.485%              0.484%
Smallest slew margin, top       15.9%               15.9%
Smallest capacitance margin     35.0%               35.0%
Wire length                     2,926,530 um        2,930,172 um
Cells, routing and DRC          0 violations        0 violations
==============================  ==================  ==================

The partition is release 1.1's in both: setup +0.515 ns, hold +0.055 ns,
5.76 mW. Setup at the top moved by 5 ps and flat setup by as much. We did
not trace which path moved.

Spares left
===========

The floorplan check on the ECO'd top, with the used-spare list::

    spares of island engine: 12 used (2 a21oi_1, 1 dfrbp_1, 5 inv_1, 4 nand2_1), 24 free (1 a21oi_1, 3 buf_1, 2 dfrbp_1, 1 inv_1, 3 mux2_1, 2 nand2_1, 6 nor2_1, 3 o21ai_1, 3 xor2_1)
    spares of island lookup: 0 used (none), 36 free
    spares of island collect: 0 used (none), 36 free
    spares of island ring: 0 used (none), 36 free

Each partition keeps its 144 spares, since the ECO leaves the partition as
released.

Not run or open
===============

- The base check stands open (signoff/pending, row ``base_check``): both
  levels' databases differ from the release's in bytes from grt.odb on,
  since the global route numbers the diodes' pin access patterns either way
  from run to run. Every GDS, view and netlist equals the release's, so the
  ECO is on the released masks, but the release's list holds no
  fingerprints, so the databases themselves cannot be shown equal in
  layout.
- Nine masks change. Holding the other wires, as described above, was tried
  only on the partition and abandoned. The neighbours that the router moves
  are what takes Metal4, Metal5, Via3 and Via4.
- On a base with the other mirroring, the ECO stops on the antenna rule at
  ``eco1_stamps_changed_d``; its second route with the upper layers closed
  was not seen to help there.
- The kit's extra DRC rules ran in the run of record's sign-off of the ECO
  (3,072 s). ``--release`` runs without them, as it does at this size.
- Not tested by the bench (verification plan): a fallback build command
  during a faulted rebuild, a flush in the cycle of the discarding write,
  the LRU bit after a discard, and the refill words of a discarded rebuild.
- The Murphi model of the lookup pipeline has no pivot faults, and neither
  model has faults in a fallback build.
