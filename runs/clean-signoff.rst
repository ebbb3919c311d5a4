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

Its sign-off runs are ``signoff-solve_part-6``, ``signoff-atria_ics-4`` and
``flat-4``.

This run also carried the partition clock branch and the clock wire
resistance of the record "Partition clock branch". It ran to its end in
81 minutes:

==============================  ========  ==========================================
Stage                           Minutes   Result
==============================  ========  ==========================================
partition, to its views         11.9      global route 0 overflow, +0.59 / +0.05 ns
top synthesis to placement      2.7
top tree                        0.8       7 balance buffers
top global route                10.4      0 overflow, +0.25 / +0.13 ns
top detailed route              13.6
top ECO (clock trim, repair)    4.4       clock trim: 0 stages on all four pins
partition sign-off              9.0       SIGNOFF FAIL: slack
top sign-off                    22.5      SIGNOFF FAIL: electrical, levels
project's own checks            5.5       flat timing FAIL, the rest PASS
==============================  ========  ==========================================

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

Two later runs were stopped before they ended, and neither is a record: one
at 244264a once the top's misses of clean-2 had shown that the ECO needed
more, and one at 2826e8e when the testbench changed, so that the last run
would sign off the final bench.

clean-3 at dd96d8e: SIGNOFF PASS at both levels
-----------------------------------------------

This is the sign-off run of the design. Its sign-off runs are
``signoff-solve_part-7``, ``signoff-atria_ics-5`` and ``flat-5``, and it
ended with exit status 0 after 74.7 minutes (stage times and excerpts in
runs/clean-signoff/). runs/signoff.csv holds its figures::

    SIGNOFF PASS solve_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS atria_ics: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    flat timing PASS: func setup WNS 0.135 TNS 0.000, func hold WNS 0.060 TNS 0.000, shift setup WNS 3.285 TNS 0.000, shift hold WNS 0.060 TNS 0.000, worst crossing 0.221 ns, 0 failures
    clock report PASS: clk insertion 2.776 ns (slow), skew 0.543 ns (slow), partition pins 0.925 ns, inside 1.844 ns; ...
    scan sim PASS: chain lengths 1518 1518 1441 1441 1441 1441 417 against the flow's ..., 1646 shifts, 1988 reset nets watched, 0 failures
    xcheck PASS: me_ready, ob_valid, ob_hit and scan_out checked in 402 clk cycles, ring_out in 85 ring_clk cycles after reset, 0 unknown
    check_floorplan: all targets met   (both routed layouts, outline included)

``lock`` is not applicable in a clone outside the project's own checkout,
since the locked files it compares with are not reachable from there.
``signoff lock`` in the checkout passes on the same commit. The ECOs did
this much: at the partition 7 hold buffers and 2 buffers; at the top no
clock trim stage, 7 SRAM outputs buffered at their pins, 2 buffers and 3 pin
swaps.

==============================  ==================  ==================  =====================================
Figure (slow unless named)      098305c (-5, -3,    dd96d8e (-7, -5,    Why it moved
                                ``flat-3``)         ``flat-5``)
==============================  ==================  ==================  =====================================
Partition setup                 +0.748 ns           +0.719 ns           tree rebuilt with the new clock wire
                                                                        resistance
Partition hold (fast)           +0.055 ns           +0.052 ns           now set by the partition's ECO margin
Partition utilization           53.9%               53.7%               same cells, 9 more from the ECO,
                                                                        filler counted out
Top setup                       +0.349 ns           +0.135 ns           placement moved with the side pins;
                                                                        worst path now the engine's address
                                                                        logic (``phase`` to ``word_index``)
Top hold (fast)                 +0.043 ns           +0.103 ns           no hold repair needed at the ECO;
                                                                        partition returns into
                                                                        ``u_collect`` read 0.221 ns flat
Flat func setup / hold          +0.270 / +0.043 ns  +0.135 / +0.060     as the two levels above
Flat shift setup                +3.737 ns           +3.285 ns           ``ring_rst_n`` into the ring's reset
                                                                        recovery: ring_clk insertion is now
                                                                        1.41 ns, not 1.81
``clk`` insertion               4.023 ns            2.776 ns            partition clock branch, clock wire
                                                                        resistance
``clk`` skew                    0.737 ns            0.543 ns            same; no clock trim at the ECO
Partition clock pins            1.857 to 1.957 ns   0.925 ns, all four  branch of matched wires
Inside a partition              1.840 ns            1.844 ns            unchanged; budget now 2.0 ns
IR drop, top / partition        0.152 / 0.108%      0.121 / 0.106%      follows the top's power
Power, top / partition          41.5 / 5.86 mW      38.9 / 5.86 mW      clock power 9.47 to 7.40 mW with the
                                                                        shorter tree
Top cell area                   475,191 um2         467,881 um2         fewer clock balance buffers
Mutants, partition draw         27/30, 17/20        27/30, 18/20        saturation burst in the bench
DRC, LVS, antenna, routing      clean               clean
==============================  ==================  ==================  =====================================

Not run in this record: the kit's stricter antenna deck and the density
rules (record "Release" and the README's open items).
