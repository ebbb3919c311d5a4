===========
Release 2.0
===========

Release 2.0 is the 125 MHz grade of Atria-ICS (Atria-ICS specification and
plan, "The 125 MHz grade"): the same block with the same behaviour cycle for
cycle at every port as release 1.2, laid out afresh with 1.2's discarded
rebuild as ordinary logic and closed with ``clk`` at 8.000 ns. This record
covers the changes, the run of record and its figures against release 1.2's.
The trial that sorted the failing paths is in the record "Trial at
8.000 ns", and the wire estimates in "Wire estimates calibrated".

What changed
============

The RTL takes 1.2's change to ``gj_engine`` as it stood in 1.2's patch: the
``rebuild_fault`` register, cleared by the invalidating tag write and set by
the reciprocal unit's fault outside a fallback build, gates
``tag_write_valid``, ``rebuild_done`` and the stamps-changed flag's input.
It is an ordinary register, so synthesis maps it to a scan flop and the
top's ``clk`` chains grow by one. The partition's RTL is unchanged. The
bench is 1.2's, and the lockstep bench compares this RTL with 1.2's in
every cycle (verification plan, "Lockstep comparison with release 1.2").

Constraints and targets
-----------------------

Both SDCs, the design files and synthesis's delay target are at 8.000 ns,
and so are the crossing and reset bounds of one core period. The
partition's reset budget went from 4.5 to 3.8 ns, which leaves its reset
tree 3.94 ns inside. Its data budgets stay 5.5 ns in and 5.0 ns out, so the
0.695 ns comes from the partition's side, which used 1.2 ns of its
2.240 ns in the first placement (specification, "Partition port budgets").

Flow
----

Two changes of the flow, both found by the trial:

- The global route's wire estimates are fitted to sign-off's extraction of
  release 1.2's layouts: 0.44 ohm/um on Metal2 to Metal5 and 20 ohm a via,
  with the fitted capacitance per layer. The top's clock read 0.6 ns late
  at global route with the platform's figures and reads within 0.03 ns now.
- Each level's closure ECO extracts its own routing again after its first
  repair and repairs setup and hold once more on real wires. A first
  version skipped the router in a round that changed no cell. That
  partition ECO then read hold at -0.30 ns on its second extraction, with a
  flop output at 0.01 pF where the first read 0.10 pF, and its incremental
  global route overflowed. The router runs in every round again. The cause
  of the lost capacitance was not found.

The floorplan, the pins and band order, the spares, the input diodes, the
supply feed and the mirroring stage are release 1.1's. No multicycle or
false path was added, no budget eased, and no useful skew spent (the banks
and their data registers stay balanced).

Run of record
=============

``make signoff THREADS=8 RECORD=1`` from an empty build folder in a fresh
clone of 06e6d85, on a machine with 15 cores (runs ``signoff-solve_part-11``,
``signoff-atria_ics-9`` and ``flat-9``), ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS solve_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS atria_ics: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   flat timing PASS: func setup WNS 0.179 TNS 0.000, func hold WNS 0.067 TNS 0.000, shift setup WNS 2.504 TNS 0.000, shift hold WNS 0.067 TNS 0.000, worst crossing 0.160 ns, 0 failures
   clock report PASS: clk insertion 2.716 ns (slow), skew 0.539 ns (slow), partition pins 0.904 ns, inside 1.812 ns; ...

``lock`` is not applicable in a clone outside the project's checkout, and
``signoff lock`` passes in the checkout. Both levels passed the grade's
goals (period 8.000 ns, latency change 0) beside the specification's. The
further excerpts, the release bars, the hand-off trial, the strict antenna
reading and the stage checksums with their layout fingerprints are in
runs/release-2.0/.

On the same build ``signoff run --release`` passed at both levels
(``solve_part`` 29 checks, ``atria_ics`` 30), ``make handoff-trial`` timed
the top from the hand-off folder within 4 ps of its sign-off (limit 0.160 ns),
and ``make antenna-strict`` found no gate over 200 in the partition and two
gate polygons at 200.4 at the top, on one flip-flop of the ring's flag
synchronizer (``u_ring/u_flag_sync/meta[3]``), none over 220. ``make
base-check`` against runs/release-2.0/checksums.txt passes on the build, 28
databases by fingerprint and 10 files by checksum.

Figures against release 1.2
---------------------------

Release 1.2's figures are from its run of record at 8.695 ns (runs
``signoff-solve_part-10``, ``signoff-atria_ics_eco1-1`` and ``flat-eco1-1``).

==============================  ====================  ====================
Figure                          1.2 at 8.695 ns       2.0 at 8.000 ns
==============================  ====================  ====================
Partition setup, hold           +0.515, +0.055 ns     +0.276, +0.054 ns
Top setup, hold                 +0.295, +0.063 ns     +0.179, +0.074 ns
Flat setup, hold (``func``)     +0.361, +0.058 ns     +0.179, +0.067 ns
Flat setup (``shift``)          +3.706 ns             +2.504 ns
Clock insertion, skew           2.728, 0.539 ns       2.716, 0.539 ns
Partition pins, inside          0.865, 1.783 ns       0.904, 1.812 ns
IR drop, top and partition      0.484%, 0.091%        0.558%, 0.087%
Power, top and partition        38.42, 5.76 mW        41.24, 6.23 mW
Partition cells, utilization    261,281 um2, 54.1%    262,186 um2, 54.1%
Strict antenna, over 200        4 (partition)         2 (top), 0 (partition)
Mutants, top                    28/30, 20/20          27/30, 20/20
Mutants, partition              27/30, 18/20          27/30, 18/20
==============================  ====================  ====================

The power is 7.3% higher and the top's drop 15% higher, against 8.7% for the
clock, both as the plan estimated. The shift mode's setup fell by 1.2 ns;
its worst path was not read.

By class of path
----------------

Each level's layout timed at 8.000 ns at slow in ``func``, from the
sign-off netlist and slow SPEF (``scripts/timing_endpoints.tcl`` with
``PARASITICS=extracted``, ``scripts/timing_classes.py``). Release 1.2's
column is its signed-off layout at the new period, as in the record "Trial
at 8.000 ns". A class that had no endpoint within 0.5 ns of failing at the
top (1.0 ns in the partition) is shown as such.

===========  ==============================  =====================  =====================
Level        Class                           1.2, failing / worst   2.0, failing / worst
===========  ==============================  =====================  =====================
atria_ics    output mux                      123 / -0.390 ns        0 / +0.261 ns
atria_ics    engine control                  5 / -0.134 ns          0 / +0.179 ns
atria_ics    engine reciprocal and multiply  0 / +0.083 ns          0 / over +0.5 ns
solve_part   lanes and product tree          5 / -0.180 ns          0 / +0.965 ns
solve_part   broadcast into the port         0 / +0.125 ns          0 / +0.883 ns
solve_part   bank reads                      0 / +0.178 ns          0 / +0.327 ns
solve_part   ports in (``sv_*``, ``rf_*``)   0 / +0.209 ns          0 / +0.373 ns
===========  ==============================  =====================  =====================

The top's worst path is now the engine's control (``u_engine/phase`` into
``word_index``, 26 stages), and the partition's are its bank reads, which
have no logic between the SRAM and its register. Every class was closed by
the flow's own repairs at 8.000 ns on the fitted wire estimates, with no
change to the RTL, the floorplan or the pins.

Not done
========

- No useful skew was spent, so the plan's reserve for the lanes' product
  registers is unused.
- The cause of the lost capacitance in the ECO version that skipped the
  router is unknown.
- The shift mode's drop in setup slack was not traced.
- DRC density rules and metal fill are not done, as before.
