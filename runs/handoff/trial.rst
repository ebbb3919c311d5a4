Hand-off trial
==============

We collected the hand-off views of the signed-off build and timed the top
from them alone, as an integrator would. The build is that of the sign-off
from an empty build at dd96d8e (runs ``signoff-solve_part-7``,
``signoff-atria_ics-5`` and ``flat-5``, record "Sign-off from an empty
build"). In its clone, after ``make signoff``, we ran at three threads:

.. code-block:: sh

   make handoff THREADS=3
   make handoff-trial THREADS=3
   make handoff-bad THREADS=3

Collection
----------

``make handoff`` wrote the top's views at the three corners, the four
stand-alone constraint files and the pin files, checked each constraint file
in plain ``sta`` sessions with an empty environment, and wrote the manifest::

    handoff pins solve_part: 456 signal pins on south, 2 supply pins in 47 shapes
    handoff pins atria_ics: 693 signal pins on east, south, west, 2 supply pins in 61 shapes
    handoff pins PASS: pins-only DEF of both levels read back equal, 1832 partition pins in 4 placements equal the top's instance pins
    PASS handoff/atria_ics_func.sdc: stands alone and loads; slow setup 0.135 hold 0.347, typ setup 1.804 hold 0.216, fast setup 2.681 hold 0.103 ns
    PASS handoff/atria_ics_shift.sdc: stands alone and loads; slow setup 3.281 hold 0.347, typ setup 5.428 hold 0.216, fast setup 6.672 hold 0.103 ns
    PASS handoff/solve_part_func.sdc: stands alone and loads; slow setup 0.719 hold 0.206, typ setup 1.732 hold 0.119, fast setup 2.166 hold 0.052 ns
    PASS handoff/solve_part_shift.sdc: stands alone and loads; slow setup 7.828 hold 0.206, typ setup 8.172 hold 0.119, fast setup 8.363 hold 0.052 ns
    handoff sdc PASS: 4 of 4 constraint files load in plain sta at slow, typ, fast
    handoff manifest PASS: 41 files, runs atria_ics (PASS) and solve_part (PASS), commit dd96d8e (dirty, 1 tracked files changed)

The one changed file is runs/signoff.csv, which ``make signoff RECORD=1``
had just written. The manifest found that both sign-off runs judged exactly
the databases the views were written from, and that the GDS of both levels
and the partition's LEF and Liberty are the files that sign-off read. The
SPEF files are the flow's own extraction, not the sign-off runs'
parasitics. The SDC check failed both of its bad inputs, one naming a port
that the top does not have and one that still reads ``SIGNOFF_MODE`` and
sources the sign-off helper.

Trial against sign-off
----------------------

Each session read the kit's cell and SRAM Liberty, the partition's Liberty
view, the top's netlist and SPEF and one stand-alone SDC from the hand-off
folder, in an empty environment::

    hand-off trial of atria_ics against sign-off run atria_ics (PASS), slacks in ns
    mode   corner    setup sign-off     diff      hold sign-off     diff
    func   slow      0.135    0.135   +0.000     0.347    0.347   +0.000
    func   typ       1.804    1.803   +0.001     0.216    0.216   +0.000
    func   fast      2.681    2.682   -0.002     0.103    0.103   +0.000
    shift  slow      3.281    3.281   +0.000     0.347    0.347   +0.000
    shift  typ       5.428    5.428   +0.000     0.216    0.216   +0.000
    shift  fast      6.672    6.672   +0.000     0.103    0.103   +0.000
    handoff trial PASS: 6 of 6 sessions read, limit 0.174 ns (2% of the 8.695 ns clk period), 0 failures

The largest difference is 2 ps. The stand-alone files fix one reference pin
for the port delays at all three corners, where sign-off picks one a corner,
and the SPEF is the flow's own extraction. To see that the comparison can
fail, an earlier trial on the build of 098305c was held to the partition's
sign-off figures, and it failed on eight of twelve slacks.

Not checked
-----------

- Sign-off folders do not store the run labels used in the run records
  (``signoff-atria_ics-5``), so the manifest names each run by its report's
  name and hash, and gives the commit at which the views were collected.
- Flat timing covers slow and fast only, as the project's check runs it, so
  the hand-off has no flat report at typical.
- The pins-only DEF was loaded by OpenROAD with ``read_def
  -floorplan_initialize`` on the build of 098305c only. The signal pins
  landed where the routed database has them, and the supply pins were
  skipped because the netlist has no ``VDD`` or ``VSS`` port.
- Only the top was compared with sign-off. The partition's stand-alone
  figures above equal its sign-off run's (setup +0.719 ns, hold +0.052 ns)
  but are not held to them by the trial.
