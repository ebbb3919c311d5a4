Sign-off from an empty build
============================

The layouts signed off at 098305c (``signoff-solve_part-5``,
``signoff-atria_ics-3``, ``flat-3``) were built step by step in one build
folder, with the partition's placement and tree kept from before two flow
edits. Each run below is ``make signoff THREADS=8 RECORD=1`` in a fresh clone
of the named commit, with ``build/`` a link to a new, empty folder outside
the clone. Stage times come from the end times of each stage's log
(scripts/stage_times.py).

clean-1 at 8760b4d: global route overflow at the top
----------------------------------------------------

The partition built and routed as before, but the top's first global route
stopped after 30 congestion iterations, 29 minutes into the run::

    Total          1601017        400171           24.99%             4 /  5 / 87
    [ERROR GRT-0116] Global routing finished with congestion.

All 87 overflowed gcells lay at x 3,571 to 3,614 um, y 1,250 to 1,290 um,
over the corner of the engine's work SRAM next to the east edge. The 387
``ob_*`` pins were spread over the whole band height of the east edge, so
the nets of the 200 or so pins beside the two engine SRAMs had to reach the
logic through the 50 um strip between the SRAMs and the die's edge, where
the placer had also put the output buffers. The build at 098305c had routed
only after 102 extra congestion iterations, so the same floorplan had been
marginal there already, and the rebuilt partition's views moved the top's
placement enough to tip it.

The side pins now keep to the stretch of each edge that no SRAM shields:
east pins between the stamp and work SRAMs (1,055 to 1,233 um, two tracks
apart on each of Metal3 and Metal5), west pins below the tag SRAM. The
next top routed with 0 overflow after 15 extra iterations.

clean-2 at d0e154c: three misses
--------------------------------

This run also carried the partition clock branch and the clock wire
resistance of the record "Partition clock branch". It ran to its end in
81 minutes:

===========================  ========  ==========================================
Stage                        Minutes   Result
===========================  ========  ==========================================
partition, to its views      11.9      global route 0 overflow, +0.59 / +0.05 ns
top synthesis to placement   2.7
top tree                     0.8       7 balance buffers
top global route             10.4      0 overflow, +0.25 / +0.13 ns
top detailed route           13.6
top ECO (clock trim, repair) 4.4       clock trim: 0 stages on all four pins
partition sign-off           9.0       SIGNOFF FAIL: slack
top sign-off                 22.5      SIGNOFF FAIL: electrical, levels
project's own checks         5.5       flat timing FAIL, the rest PASS
===========================  ========  ==========================================

::

    SIGNOFF FAIL solve_part (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record
    fail hold/func/fast_1p32V_m40C: -0.013282 ns (at least 0), port/refill_data[35]$_DFF_P_/Q to g_bank[1].bank/sram/macro/A_DIN[35]; 2 of 3277 endpoints miss
    SIGNOFF FAIL atria_ics (not signed off): 27 passed; failed: electrical, levels; not applicable: lock, frozen, rebuilt, faults, record
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_engine/stamp_memory/macro/A_DOUT[9] 72.88 fF (at most 64), u_engine/work_memory/macro/A_DOUT[14] 69.9 fF (at most 64)
    flat timing FAIL: func setup WNS 0.075 TNS 0.000, func hold WNS -0.005 TNS -0.018, shift setup WNS 3.273 TNS 0.000, shift hold WNS -0.005 TNS -0.018, worst crossing 0.218 ns, 2 failures
    clock report PASS: clk insertion 2.772 ns (slow), skew 0.539 ns (slow), partition pins 0.923 ns, inside 1.844 ns; ...

The partition's hold miss went into signoff/pending with its figure
(2502aa5) and left it with its fix (244264a). Each miss was fixed at its
cause before the next run:

- Hold (partition, and the same two endpoints in flat timing). Global
  routing had repaired hold at the bank inputs to +0.05 ns, and detailed
  routing with extraction took 0.063 ns of it. The partition now gets the
  top's ECO as well: hold and capacitance repair on the routed partition's
  own extraction, with a 0.05 ns margin. On this run's partition it added
  7 hold buffers and 2 buffers, and ``signoff --only slack`` then read hold
  +0.052 ns and setup +0.719 ns.
- Electrical (top). Two SRAM data outputs drove 73 and 70 fF against their
  64 fF limit. Each drove a single buffer 264 um away, which global-route
  repair had put there for wire length, and the ECO's repair_design left the
  wire from the pin. The ECO now puts a buffer beside every SRAM output that
  drives more than 40 fF on its extraction (six at this top).
- ``levels`` failed only because the partition's run failed.

The top's setup came out at +0.075 ns (+0.349 ns at 098305c), on a path in
the engine's address logic through a ``sg13g2_nand3_1`` into 110 fF. The ECO
now also repairs setup by sizing, to a 0.2 ns margin. The ECO then left
resized cells locked in place, so a larger buffer overlapped its neighbour
(DPL-0033). That was mended before the new ECO ran on this top: it buffered
six SRAM outputs, resized one gate and swapped the inputs of three, and
``signoff --only electrical,slack,routing,antenna`` passed with setup
+0.190 ns and hold +0.103 ns.
