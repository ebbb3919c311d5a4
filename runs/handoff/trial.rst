Hand-off trial
==============

We collected the hand-off views and timed the top from them alone, as an
integrator would, on the build of the final sign-off in
``/var/cache/atria-ics/build``. Its sign-off reports carry the figures of
runs ``signoff-solve_part-5`` and ``signoff-atria_ics-3`` (commit 098305c).
The scripts were those of commit 8760b4d with the hand-off changes not yet
committed. That build folder is shared and must stay as it is, so make read
it through a folder of links (``OUT_ROOT``), with the finished layouts and
views marked old (``-o``) so that nothing upstream of the hand-off was
remade. A dry run (``make -n``) listed only the hand-off rules before the
real run. Two threads were used.

.. code-block:: sh

   make -n OUT_ROOT=$LINKS THREADS=2 $OLD handoff
   make OUT_ROOT=$LINKS THREADS=2 $OLD handoff
   make OUT_ROOT=$LINKS THREADS=2 $OLD handoff-bad
   make OUT_ROOT=$LINKS THREADS=2 $OLD handoff-trial

Here ``$OLD`` is ``-o`` for each of ``atria_ics/final.gds``,
``atria_ics/eco/final.odb``, the top's LEF and Liberty in
``atria_ics/eco/final/``, ``solve_part/final.odb``, and the partition's GDS,
LEF and Liberty in ``solve_part/final/``.

Collection
----------

The stand-alone constraints took under half a minute a level and mode in
OpenROAD, the pins 5 s, and the SDC check 100 s for twelve ``sta``
sessions::

    handoff pins solve_part: 456 signal pins on south, 2 supply pins in 47 shapes
    handoff pins atria_ics: 693 signal pins on east, south, west, 2 supply pins in 61 shapes
    handoff pins PASS: pins-only DEF of both levels read back equal, 1832 partition pins in 4 placements equal the top's instance pins
    PASS handoff/atria_ics_func.sdc: stands alone and loads; slow setup 0.353 hold 0.305, typ setup 1.820 hold 0.156, fast setup 2.650 hold 0.043 ns
    PASS handoff/atria_ics_shift.sdc: stands alone and loads; slow setup 3.732 hold 0.305, typ setup 5.727 hold 0.156, fast setup 6.869 hold 0.043 ns
    PASS handoff/solve_part_func.sdc: stands alone and loads; slow setup 0.768 hold 0.130, typ setup 1.615 hold 0.088, fast setup 2.086 hold 0.055 ns
    PASS handoff/solve_part_shift.sdc: stands alone and loads; slow setup 7.812 hold 0.130, typ setup 8.165 hold 0.088, fast setup 8.358 hold 0.055 ns
    handoff sdc PASS: 4 of 4 constraint files load in plain sta at slow, typ, fast
    handoff manifest PASS: 41 files, runs atria_ics (PASS) and solve_part (PASS), commit 8760b4d (dirty, 8 tracked files changed)

The manifest found that both sign-off runs judged exactly the databases that
the views were written from, and that the GDS of both levels and the
partition's LEF and Liberty are the files that sign-off read. The SPEF
files are the flow's own extraction, not the sign-off runs' parasitics.

The SDC check was seen to fail on its two bad inputs, one naming a port that
the top does not have and one that still reads ``SIGNOFF_MODE`` and sources
the sign-off helper::

    FAIL missing_port/atria_ics_func.sdc: slow: Warning 366: atria_ics_func.sdc line 8, port 'me_status[0]' not found.
    FAIL helper/atria_ics_func.sdc: line 5 sources a file: source /opt/signoff/sdc.tcl
    FAIL helper/atria_ics_func.sdc: line 6 calls the helper: set core [at_mean_arrival clk]
    FAIL helper/atria_ics_func.sdc: slow: Error: atria_ics_func.sdc, 2 can't read "::env(SIGNOFF_MODE)": no such variable
    handoff sdc FAIL: 0 of 2 constraint files load in plain sta at slow

Trial against sign-off
----------------------

Each session read the kit's cell and SRAM Liberty, the partition's Liberty
view, the top's netlist and SPEF and one stand-alone SDC from the hand-off
folder, in an empty environment::

    hand-off trial of atria_ics against sign-off run atria_ics (PASS), slacks in ns
    mode   corner    setup sign-off     diff      hold sign-off     diff
    func   slow      0.353    0.349   +0.004     0.305    0.305   +0.000
    func   typ       1.820    1.821   -0.001     0.156    0.156   +0.000
    func   fast      2.650    2.659   -0.008     0.043    0.043   +0.000
    shift  slow      3.732    3.732   +0.000     0.305    0.305   +0.000
    shift  typ       5.727    5.727   +0.000     0.156    0.156   +0.000
    shift  fast      6.869    6.869   +0.000     0.043    0.043   +0.000
    handoff trial PASS: 6 of 6 sessions read, limit 0.174 ns (2% of the 8.695 ns clk period), 0 failures

The largest difference, 8 ps of setup in ``func`` at fast, is on the output
paths (``ob_voltage``). Two things differ from sign-off there. The sign-off
extraction sets its own via resistances, and sign-off picks the reference
pin of the port delays at one corner per session, while the stand-alone
files fix one pin for all three corners. For ``clk`` that pin is a flop of
``u_input/step_current``, while sign-off chose one in ``u_collect`` at slow
and one in ``u_engine/reciprocal_unit`` at fast. To
see that the comparison can fail, the same trial was held to the
partition's sign-off figures, and it failed on eight of twelve slacks
(``func slow setup: 0.353 ns here, 0.748 ns in sign-off``).

Not checked
-----------

- The team's run labels (``signoff-atria_ics-3``) are not stored in a
  sign-off folder, so the manifest names each run by its report's name and
  hash, and gives the commit at which the views were collected, not the one
  that built the databases.
- Flat timing covers slow and fast only, as the project's check runs it, so
  the hand-off has no flat report at typical.
- The pins-only DEF was loaded by OpenROAD with ``read_def
  -floorplan_initialize`` on the partition's netlist by hand. The signal
  pins landed where the routed database has them, and the supply pins were
  skipped because that netlist has no ``VDD`` or ``VSS`` port.
- Only the top was compared with sign-off. The partition's stand-alone
  figures above agree with run ``solve_part`` within 0.020 ns but are not
  held to it.
