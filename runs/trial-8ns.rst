Trial at 8.000 ns
=================

Release 2.0 starts from release 1.2's floorplan and flow, with 1.2's change
to the engine as ordinary logic and ``clk`` at 8.000 ns in both SDCs, the
design files and synthesis (commit 8293046). We asked two questions: what
fails at 8.000 ns if nothing else changes, and what is left once the flow
repairs for the new period.

What fails if nothing changes
-----------------------------

Release 1.2's signed-off layouts (build of its run of record at 0ad7b7f),
timed at 8.000 ns with sign-off's netlists and slow extraction and the new
constraints (``scripts/timing_endpoints.tcl`` with ``PARASITICS=extracted``,
sorted by ``scripts/timing_classes.py``). A first reading from the databases
matched the SPEF's names only in part (1,000 warnings of nets not found, a
few of them clock nets) and gave -0.448 ns at the top; the table is the
reading from the netlists, where every net matched.

===========  ==============================  =====  ========  =====================================================
Level        Class                           Count  Worst     Cause read from the worst path
===========  ==============================  =====  ========  =====================================================
atria_ics    output mux                      123    -0.390    ``u_collect/read_pointer`` selects 384 bits through a
                                                              buffer tree (an ``sg13g2_buf_8`` into 136 fF) to
                                                              ``ob_voltage``, 11 stages
atria_ics    engine control                  5      -0.134    ``u_engine/phase`` into ``word_index``, 20 stages,
                                                              an ``sg13g2_buf_4`` into 132 fF
solve_part   lanes and product tree          5      -0.180    ``product_step[1]`` fans out to every lane's
                                                              coefficient mux, an ``sg13g2_buf_2`` into 212 fF
===========  ==============================  =====  ========  =====================================================

No bank read, broadcast, refill, return, port or reset path failed. The
worst slacks agree with the plan's estimate from the 8.695 ns margins
(about -0.40 ns at the top and -0.18 ns in the partition). The nearest
classes that passed were the engine's multiply (+0.083 ns), the partition's
column select (+0.125 ns), its bank reads (+0.178 ns, 0.68 to 1.00 ns left by
the plan) and its port inputs (+0.209 ns).

What the flow leaves at 8.000 ns
--------------------------------

Both levels were then built through the clock tree with the same flow at
8.000 ns (build ``t1``, partition at 4 threads, top at 8, the top against
release 1.2's routed partition views). Each repair step now works against
8.000 ns. The counts are the failing endpoints that each step found before
its repair.

===========  ====================  ==========  ========  =====================================  ==================
Level        Step                  Endpoints   Worst     Worst endpoint                         After the repair
===========  ====================  ==========  ========  =====================================  ==================
solve_part   clock tree            20          -0.345    ``g_lane[3].lane/product_carry[17]``   +0.149
atria_ics    clock tree            138         -0.600    ``ob_voltage[86]``                     +0.109
solve_part   global route          134         -0.212    ``g_lane[3].lane/product_carry[17]``   +0.334, then +0.447
atria_ics    global route          48          -0.218    ``u_engine/datapath/partial_high[21]``  +0.204, then +0.297
===========  ====================  ==========  ========  =====================================  ==================

The partition's global route in this trial still used the platform's wire
figures, and the top's the fitted ones (record "Wire estimates calibrated").
Neither level overflowed (top 24.9% of its routing resources used).

The trees after repair, timed at global route with the fitted wire figures
and sorted by class, before the route stage's own repair:

===========  ==============================  =====  ========  =====================================================
Level        Class                           Count  Worst     Cause read from the worst path
===========  ==============================  =====  ========  =====================================================
solve_part   returns (rounding)              24     -1.607    ``round/round_shift[1]`` selects the rounding shifter,
                                                              an ``sg13g2_o21ai_1`` into 143 fF, 19 stages
solve_part   broadcast into the port         13     -0.987    ``stream_step[0]`` selects the column, an
                                                              ``sg13g2_nand2_1`` into 240 fF
solve_part   lanes and product tree          8      -0.224    ``product_step[0]``, an ``sg13g2_buf_4`` into 190 fF
atria_ics    engine reciprocal and multiply  3      -0.167    ``operand_x[7]`` into ``partial_high[21]``, 29 stages,
                                                              an ``sg13g2_buf_1`` into 88 fF
===========  ==============================  =====  ========  =====================================================

Every class is a weak driver on a long, heavily loaded net, which the
clock-tree step sized on placement estimates and global routing found
longer. The route stage's electrical repair (slew and capacitance at a
margin) and timing repair mend them. No class needed a change of the RTL,
the floorplan or the partition's pins, so we went on to a full build with
the flow unchanged apart from the fitted wire figures and the ECO's second
extraction.

Not done in this trial: hold was only read from the flow's own reports, and
no detailed routing was run.
