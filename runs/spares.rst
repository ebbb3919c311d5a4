Spare cells at both levels
==========================

Run ``spares``: ``make place-solve_part check-floorplan-solve_part
check-flow-solve_part`` and ``make gds-solve_part`` with four threads, then
``signoff run signoff/solve_part.toml -j 4`` on that build. The top was run
through ``make place-atria_ics check-floorplan-atria_ics check-flow-atria_ics``
against the routed partition's views of the same build. The comparison is a
build of the same flow without spares from an empty folder, which signed off
(SIGNOFF PASS).

The spares went in as planned at both levels. The place stage reported the
islands at the centroids of their logic, and every later stage found them
intact:

.. code-block:: text

   spares: island lanes at (940.0, 480.6) um, 48 cells and 13 ties beside 10871 cells of its logic, 0 um from their centroid
   spares: island bank at (970.0, 417.8) um, 48 cells and 13 ties beside 499 cells of its logic, 30 um from their centroid
   cells after eco: 17773 logic and buffers (256195 um2), 144 spares and 39 spare ties aside (2090 um2) in 3 islands

The bank island stands 30 um off its centroid because the lanes island
already holds that spot. The stream island found its nearest free spot 30 um
off as well.

Three things failed on the way and were fixed. ``global_connect`` skips a
dont_touch cell (ODB-0383), so the first placement left every spare without
supply pins, and dont_touch is now set after the supply is connected. The
clock reports stopped on the spare flip-flops' tied clock pins (STA-2200:
get_property object is null), and skip them by name now. Sign-off's netlist
reader stopped on a tie net named like its tie cell (yosys: Cannot add cell
``\spare_bank_tie1``), so the tie nets take a ``_net`` suffix.

Sign-off then failed only ``record``:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.068779, recorded as 0.7188 (within 0.174)
   SIGNOFF FAIL solve_part (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The spares did not add this path, but their placement moved the routing
enough to set it off. The worst path at slow runs from ``product_step[1]``
through the buffer ``place3708`` into ``g_lane[1]``. After detailed routing,
the antenna rounds of ``flow/finish.tcl`` put 11 diodes on that buffer's net,
which gave it 17 loads. The ECO's ``repair_design`` counts the diodes as
fanout and split the net with two ``sg13g2_buf_1`` at (1423.7, 351.5) um,
650 um from the driver. Their nets have no extracted parasitics in the ECO
session, so its setup repair saw no miss, and sign-off read 0.59 ns in one
of them. The run without spares had no diode on that net. The slack check
still passes. The miss stood in ``signoff/pending`` until the ECO was
changed to take the antenna diodes off their nets during its electrical
repair (record "Release 1.1"), and the row was then removed.

===============================  ==================  ==================
``solve_part`` sign-off          no spares  with spares
===============================  ==================  ==================
Setup slack, func, slow (ns)     +0.719              +0.069
Setup slack, func, typ (ns)      +1.723              +1.734
Hold slack, fast (ns)            +0.052              +0.060
Cell area (um2)                  255,974             258,285
Utilization                      53.7%               53.9%
Placed cells                     17,750              17,956
Wire length (um)                 1,067,753           1,070,936
Power (mW)                       5.862               5.860
Clock skew (ns)                  0.427               0.396
DRC violations                   0                   0
===============================  ==================  ==================

At the top, placement read setup +0.073 ns (an ``ob_voltage`` output
through the output buffer's read-pointer tree) and hold -0.395 ns, against
+0.306 and -0.394 ns on the placed top without spares, read with this
build's partition views. The top was not taken past placement, so the clock
tree, routing and sign-off of the top with spares are not checked, and the
flat timing and clock report scripts were not run on final views.

The project's own checks were run as far as placed databases allow. The
scan shift simulation passed as a dry run on both placed databases (228
reset nets watched), and the same run with the reset watch of 197170d failed
("a reset pin was asserted or unknown 1 times during the shift", 256 nets),
because the spare flip-flops hold their reset tied low. The clock report's
dry run left out the 60 spare flip-flops and failed only on insertion and
skew, which a placed database without a tree cannot meet. ``xcheck`` passed,
and ``signoff run --early`` passed (PARTIAL) at both levels.
