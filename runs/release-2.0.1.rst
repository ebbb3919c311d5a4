=============
Release 2.0.1
=============

Release 2.0.1 is release 2.0 with two repairs of the top's RTL and a flat
timing check that judges hold at the slow corner too. The partition is
unchanged, and its layout came out identical to 2.0's. The top was laid out
again from its RTL with the flow of 2.0, and both levels were signed off at
the 125 MHz grade.

What changed
============

Stamp write against a miss
--------------------------

In 2.0 a miss could start a rebuild in the same ``clk`` cycle as a ring
stamp write was granted, since ``start_miss`` looked at the stamps-changed
flag but not at a write granted in that cycle. The write then landed before
the engine's reads, so the rebuild read the new word beside the old ones,
validated the state about 4,800 cycles later, and every later step on that
state hit with the voltages of a matrix that never existed, until the next
flush. A write that had waited through a build and was granted in the first
idle cycle met a miss there in the same way. ``start_miss`` now also needs
``stamp_write_request`` low, so the write wins: the miss is solved from
slot 0 and starts nothing, as for a fallback build command in the same
cycle.

Core reset against the ring
---------------------------

In 2.0 the register that feeds the status synchronizers reset to all
zeros, while its sources reset flush running and stamps changed to 1, and
the mailbox's ring side did not know of a core reset. With ``rst_n`` held
low, step 1 of the start-up read flush running 0 and passed at once, the
mailbox took the stamp write of base word 0, the core dropped it after its
reset with command dropped set, and the start-up's clear status then hid
that, so slot 0 was built from a wrong word with every flag clean. Now
``core_flags`` resets to its sources' values, and ``u_core_reset_ring``, a
synchronizer of the ``rst_n`` pin on ``ring_clk`` (asserted with the pin,
released at the second ``ring_clk`` edge after it), holds the mailbox busy.
An update while the core is in reset or at the first two edges after it is
ignored and sets update dropped. The crossing is listed with the other
reset synchronizers.

Flat timing
-----------

``scripts/flat_timing.tcl`` judged setup only at slow and hold only at fast,
so the figure given as flat hold was the fast corner's. Each of its four
sessions now reports setup and hold, ``scripts/flat_timing.py`` judges all
eight, and the bad case raises the hold uncertainty as well and must fail
on hold at slow.

Tests
-----

The top's extra bench (``tests/extra_bench/top_tb.sv``) has one test for
each repair, and both fail on release 1.2's RTL, which 2.0 matches. The
lockstep bench counts, inside both designs, the cycles in which a repaired
case arises. The partition's layout files were compared with release 2.0's
checksum list by ``make base-check`` and are the same, every database by
its layout fingerprint and every netlist, GDS and view by checksum
(runs/release-2.0.1/partition-base-check.txt), on a machine of another
processor family than 2.0's.

Run of record
=============

``make signoff THREADS=8 RECORD=1`` from an empty build folder in a fresh
clone of ab76374, on a machine with 15 cores (runs ``signoff-solve_part-12``,
``signoff-atria_ics-10`` and ``flat-10``), took 80 minutes and ended with
exit status 0:

.. code-block:: text

   SIGNOFF PASS solve_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS atria_ics: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   flat timing PASS: func setup at slow WNS 0.200, func hold at slow WNS 0.288, func setup at fast WNS 2.220, func hold at fast WNS 0.067, shift setup at slow WNS 2.761, shift hold at slow WNS 0.288, shift setup at fast WNS 6.060, shift hold at fast WNS 0.067, worst crossing 0.159 ns, 0 failures
   clock report PASS: clk insertion 2.832 ns (slow), skew 0.589 ns (slow), partition pins 0.920 ns, inside 1.812 ns; ...
   scan sim PASS: chain lengths 1519 1518 1441 1441 1441 1441 419 against the flow's 1519 1518 1441 1441 1441 1441 419, ...

``lock`` is not applicable in a clone outside the project's checkout, and
``signoff lock`` passes in the checkout. The further excerpts, the release
bars, the hand-off trial, the strict antenna reading and the stage
checksums are in runs/release-2.0.1/.

On the same build ``signoff run --release`` passed at both levels
(``solve_part`` 29 checks, ``atria_ics`` 30), ``make handoff-trial`` timed
the top from the hand-off folder within 4 ps of its sign-off (limit
0.160 ns), and ``make antenna-strict`` found no gate over 200 in either GDS.
CI passed on a fresh clone of 64cf45f with an empty home folder in 6.3
minutes, with the lockstep, the held core reset and the top's extra bench
on the RTL, on 1.2's RTL and on survivor 97. The ``ring_clk`` chain holds the two
flip-flops of the new synchronizer.

Figures against release 2.0
---------------------------

Release 2.0's figures are from its run of record (runs
``signoff-solve_part-11``, ``signoff-atria_ics-9`` and ``flat-9``). Its flat
hold at slow was never computed.

==============================  ====================  ====================
Figure                          2.0                   2.0.1
==============================  ====================  ====================
Partition setup, hold           +0.276, +0.054 ns     +0.276, +0.054 ns
Top setup, hold                 +0.179, +0.074 ns     +0.198, +0.105 ns
Flat setup (``func``, slow)     +0.179 ns             +0.200 ns
Flat hold, slow and fast        not computed, +0.067  +0.288, +0.067 ns
Flat setup (``shift``, slow)    +2.504 ns             +2.761 ns
Clock insertion, skew           2.716, 0.539 ns       2.832, 0.589 ns
Partition pins, inside          0.904, 1.812 ns       0.920, 1.812 ns
IR drop, top and partition      0.558%, 0.087%        0.564%, 0.087%
Power, top and partition        41.24, 6.23 mW        41.76, 6.23 mW
Top cells                       461,023 um2           454,204 um2
Least slew, capacitance left    37.0%, 40.2% (top)    31.4%, 23.6% (top)
Strict antenna, over 200        2 (top), 0 (part)     0, 0
Mutants, top                    27/30, 20/20          27/30, 19/20
Mutants, partition              27/30, 18/20          27/30, 18/20
==============================  ====================  ====================

The top's synthesis gave 13,998 logic cells where 2.0 had 14,095, and the
layout differs from 2.0's from there on, so the top's figures moved by the
usual spread of a fresh layout. The least capacitance margin at the top is
now an output of the stamp SRAM (``A_DOUT[17]``, 0.0489 pF against
0.0640 pF), where 2.0's was the work SRAM's. The flat hold at slow is
0.288 ns on the return registers fed from the partitions' ``rs_voltage``,
against 0.067 ns at fast, so the fast corner stays the binding one.

Signoff's draw of the top's control logic has a new survivor, 97:
``u_core_reset_ring.released`` stuck at 1, which hides the core reset from
the mailbox. The locked bench accepts an update dropped as well as a command
dropped after a core reset, so it cannot see it. The top's extra bench
checks that updates while ``rst_n`` is low and at the second ``ring_clk``
edge after it are ignored with update dropped set, and ``make
extra-bench-top-mutant`` shows it failing on that mutant.

Not done
========

- The eqy proof against release 1.2 cannot pass on the present RTL, which
  differs from 1.2's by design, and was not used for this release. The
  lockstep runs compare it with 1.2's, and their random traffic reached
  neither repaired case (the counters read 0).
- ``stamp_race`` sees the repair only through the sweep: on the repaired
  RTL the grant edge gives the same outcome as earlier offsets, a miss with
  no rebuild.
- The shift mode's setup and the top's smaller capacitance margin were not
  traced further than their worst pins.
- DRC density rules and metal fill are not done, as before.
