===========
Release 1.1
===========

Release 1.0 was signed off by one run on one machine. This record covers
why it did not reproduce elsewhere, the four changes of release 1.1 made in
the layout (slew at the SRAM inputs, antenna protection inside the
partition, the supply fed at the block's edges, spare cells), the
candidates that led to it, and the sign-off of release 1.1 from an empty
build folder (section "Sign-off of release 1.1"). The RTL and the locked
limits are those of 1.0.

1.0 rebuilt
===========

``make signoff THREADS=8 RECORD=1`` from a fresh clone of the 1.0 records
(197170d) into an empty build folder ended with make's exit status 2 on
another machine (15 cores, 47 GB). The same command was run on this
machine, and the top's placement stage a second time from the same
partition views. Every stage's database came out equal to that machine's,
byte for byte, on both runs:

======================  ================  ==========================================
Database                sha256, first 16  Equal to the other machine's
======================  ================  ==========================================
solve_part synth.v      766539bcba679c10  yes
solve_part place.odb    6dcdebe5912bf7ef  yes
solve_part final.odb    687546699a817eef  yes
solve_part eco          cf1ac78336cd263b  yes
atria_ics floorplan     5749c69a193fc644  yes
atria_ics pdn.odb       4002a1192ac62018  yes
atria_ics global_place  f7f0a93058968dd0  yes, and on the second placement
atria_ics place.odb     3aba41853c5a3ec2  yes, and on the second placement
atria_ics cts.odb       1e48f549153ca0ca  yes
atria_ics final.odb     136cfa0bed0d55a9  yes
atria_ics eco           aee3569f83238170  yes
both final.gds          differ            no: the file holds the time it was written
======================  ================  ==========================================

The flow therefore repeats exactly at a fixed thread count on this kind of
machine, and the only output that read the machine was the GDS, whose
header carried the time of writing. flow/gds.py now writes no time stamps.
The 1.0 record was made on an earlier machine, whose top came out
different from placement on while its partition matched to the last digit.
No checksum of that build was kept, so the stage where it parted cannot be
named. The same tool binaries at the same thread count gave other
placements there, which is put down to the processor's floating-point
arithmetic. That is outside the flow's reach, so the design's margins must
absorb it. ``make signoff`` now writes every stage's checksum to
build/checksums.txt, and the release record keeps the list.

Sign-off of this rebuild failed on one check. The partition passed with the
figures of ``signoff-solve_part-7``. The top failed ``electrical`` on two
pins, in both modes::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_engine/work_memory/macro/B_ADDR[1] 0.6104 ns (at most 0.5952), u_engine/work_memory/macro/B_ADDR[3] 0.6103 ns (at most 0.5952)

Slew at the work SRAM's port B
==============================

Both pins are driven by hold delay cells, not by the engine's address
registers. Hold repair had put an ``sg13g2_dlygate4sd3_1``, the weakest
driver in the kit, near the register, 213 um from the pin::

    B_ADDR[1]  pin at 3249.5, 1242.7 um  driver u_engine/work_memory/hold7070 sg13g2_dlygate4sd3_1 at 3036.0, 1228.5 um
    B_ADDR[3]  pin at 3241.8, 1242.7 um  driver u_engine/work_memory/hold7072 sg13g2_dlygate4sd3_1 at 3031.7, 1228.5 um

The ECO saw both pins over their limit on its own extraction (0.61 ns
against 0.60), and its ``repair_design`` could not mend them, since a
delay cell has no stronger size. So the miss was not one of extraction. The
ECO's parasitics and sign-off's agree within 1% on every net that the ECO
leaves alone (partition: median ratio 1.000, 1st and 99th percentiles
0.997 and 1.008 over 6,667 nets above 5 fF). Only the nets that the ECO
makes or reroutes are judged without parasitics in its own session.

The fix has three parts. After every hold repair (tree stage, global route
and ECO) a delay cell whose only load is an SRAM input is moved beside
that pin, so that the register or buffer ahead of it drives the wire
(``flow/sram_inputs.tcl``). The ECO repairs slew and capacitance to 80% of
their limits instead of 90%. It also takes the antenna diodes off their nets
while it does so, because ``repair_design`` counts them as fanout and had
split a partition net of diodes with buffers 650 um from its driver, which
cost the partition 0.65 ns of setup (record "Spare cells at both levels").
The project's own checks now report, on sign-off's own parasitics, the
smallest slew and capacitance margins of each level at slow
(``make electrical-margins``). On the rebuild of 1.0 they read:

===========  ==============================================  ===========================================
Level        Slew                                            Capacitance
===========  ==============================================  ===========================================
solve_part   33.6% left, ``g_bank[0]`` SRAM ``A_DIN[43]``    55.0% left, ``g_bank[1]`` SRAM ``A_DOUT[9]``
atria_ics    -2.6%, work SRAM ``B_ADDR[1]`` (0.610 ns)       38.1% left, work SRAM ``A_DOUT[23]``
===========  ==============================================  ===========================================

Antennas
========

The stricter reading of the kit's antenna deck (``make antenna-strict``)
counts a driver or diode as protection only where it joins the gate's net
on the etched layer or below. On the rebuild of 1.0 it found 14 gate
polygons over 200 in the top's GDS and 10 in the partition's, with 226.4,
the worst, on a gate behind bank 3's address pins inside the partition. The
deck reads that SRAM gate at 0.20 um2, as the SRAM's LEF states.
check_antennas passed it because it counts a driver or diode wherever it
joins the net, and here the only ones join through Metal3::

    'Ant.b_Metal2'  polygon (1375.655,755.51;1375.655,756.495;1375.785,756.495;1375.785,755.51)
        m1_ratio 0.906  v1_ratio 0.359  m2_ratio 225.5  v2_ratio 0.180  sum_m1_m2 226.4  has_diode 0

All of that metal is Metal2 on the pin's side of the net: the address nets
of that bank run 157 to 186 um of Metal2 from a buffer that the router
joins through Metal3 (``A_ADDR[6]``: Metal2 157.5 um, Metal3 6.7 um). The
1.0 build of the other machine also had 292.4 on ``hold4646``, a hold delay
cell behind the partition input ``sv_current[158]``. The rebuild here has
the same partition: the input runs 43 um of Metal2 inside the partition to
``hold4646/A`` with no diode on that side, and the top's net (Metal2
93 um, Metal3 206 um, Metal4 364 um) joins the pin on Metal2, with the
top's two diodes beside the pins of ``u_part1`` and ``u_part3``. The top
of this rebuild put less Metal2 on that net, so it stayed under 200.

The 1.1 candidate put a diode inside the partition beside each of its 354
signal inputs (clocks aside), and beside every SRAM input whose driver
stands more than 100 um away (220 in the partition, 82 at the top). The top
keeps its diodes beside the gates that the partitions drive and drops those
beside the partitions' inputs. The partition's LEF now states each pin's
gate and diffusion areas, so the top's repair and sign-off's antenna check
see them. That was not enough (section "Sign-off of the 1.1 candidate"),
and release 1.1 joins each diode on the pin's layer (section "Antenna
diodes joined on the pin's layer").

Supply fed at the block's edges
===============================

1.0's sign-off fed the top's grid over all 30 ``VDD`` and 31 ``VSS``
TopMetal2 straps, each held at the supply over its whole 3,668 um, so the
straps' own resistance was never counted. The straps now reach the die edge,
and the block's supply pins are their ends alone (60 and 62 pins of
2.2 x 2 um, written by pdngen where each strap meets the edge). The pdn stage
stops if a supply pin lies anywhere else. Fed only there, the rebuilt 1.0
layout (the same database with its pins moved to the strap ends, sign-off's
``ir`` check alone) read:

================================  ================  ====================
Top, 1.0 layout                   Fed over straps   Fed at strap ends
================================  ================  ====================
Static drop, worst rail           0.131%            0.463% (5.56 mV)
Worst point                       not recorded      ``VSS`` at 2,356, 1,054 um, in the band east of centre
================================  ================  ====================

The drop stays well inside the top's 1.5%, so the straps were neither widened
nor joined by more TopMetal1. The worst point lies in the band under the
engine's logic, about 1,300 um from the nearer edge.

Spare cells
===========

Both levels now carry spare cells for metal-only changes, inserted by the
place stage right after global placement and checked at every later stage
(record "Spare cells at both levels", plan "Spare cells"). The first
partition run with them signed off with setup at +0.069 ns, because the ECO
had split a net of antenna diodes on nets that it could not time. That was
mended in the ECO (section "Slew at the work SRAM's port B" above).

Candidates
==========

Five runs from an empty build stopped short of sign-off, and each taught
the flow something. The run of record is the fifth candidate (fd9230a),
in the next section.

- Candidate 1 (3058f52). The partition passed every check but ``record``,
  which a run without ``--record`` compares with 1.0's cell area. At the
  top, the repair of global routing had split the nets of work SRAM data
  pins for fanout, counting the diodes that now stood beside those pins, and
  left ``sg13g2_buf_1`` cells driving them over 444 um (up to 1.31 ns of
  slew). The diodes of both levels now go in after the last repair. The
  top's engine address path had also fallen from +0.30 to -0.10 ns once the
  hold buffers were routed, so setup is now repaired once more after the
  last full route (+0.31 ns at the end of global routing when tried). The
  ECO then stopped on seven delay cells that it had moved off the site grid
  and locked (DPL-0033). Mended by hand in that build, the top's sign-off
  failed only ``electrical``, on a tag SRAM data pin that the ECO's own
  ``repair_design`` had buffered from beside its driver (0.996 ns). The
  ECO now buffers every SRAM input over 0.42 ns of slew beside its pin.
- Candidates 2 and 3 (afc5c63 and 0661aa6) were stopped before their tops
  reached the ECO, each once the next fix above was found, so that the run
  of record would carry them all.
- Candidate 4 (5d53544) put the diodes in after every repair of global
  routing. Their load then met no repair, and the top ended global routing
  at -0.03 ns and read -0.05 ns on the ECO's extraction. The ECO's setup
  sizing, which runs after its SRAM buffers and ``repair_design``, then read
  the same engine path at +0.315 ns, because the nets that those edits make
  have no parasitics in its session. The run was stopped, and the diodes now
  go in right after ``repair_design``, where timing repair still sees them
  (fd9230a: +0.30 ns at the end of the top's global routing).
- Candidate 6 (42bf1ae) moved the ECO's setup sizing ahead of its edits.
  The partition's ECO then stopped in ``repair_design`` (RSZ-0074, no tree
  from global routes), so the change was reverted. The ECO still times the
  nets that it makes without wires, which stays open.

Sign-off of the 1.1 candidate
=============================

The fifth candidate, ``make signoff THREADS=8 RECORD=1`` from an empty
build folder at fd9230a, built both levels through the top's ECO. The ECO
then left one top net over the antenna rule: ``repair_antennas`` had put
five diodes 70 um from the gate (``u_input/step_state[10]``, Metal2 ratio
251.6), where they joined through Metal4. The run was stopped there, the
top's remaining antenna nets are now routed again in a stage of their own
(``flow/eco_antenna.tcl``, d36e015), and ``make signoff THREADS=8
RECORD=1`` was run again in the same build folder, which redid only that
stage, the top's GDS, both sign-off runs and the project's own checks. The
partition and every top stage before it are those of the empty-folder run
(their checksums are in runs/release-1.1/candidate-checksums.txt)::

    SIGNOFF PASS solve_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS atria_ics: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    clock report PASS: clk insertion 2.722 ns (slow), skew 0.490 ns (slow), partition pins 0.866 ns, inside 1.857 ns
    scan sim PASS: chain lengths 1518 1518 1441 1441 1441 1441 417 against the flow's ..., 0 failures
    xcheck PASS: ... 0 unknown
    check_floorplan: all targets met (both levels, spares included)

Flat timing failed as a check in that run, with every slack positive: the
unannotated-driver list named the 780 open outputs of the spare cells, and
the script asked for the pins of their NULL nets (3,120 warnings, which the
check counts as failures). The script now skips them (91d5ce0), and flat
timing was run again on the same build. These are the runs
``signoff-solve_part-8``, ``signoff-atria_ics-6`` and ``flat-6``.

``signoff run --release`` passed at both levels on that build, each with
its own output folder (29 checks at the partition and 30 at the top,
runs/release-1.1/candidate-release-solve_part.txt and
candidate-release-atria_ics.txt). The strict antenna reading failed
(runs/release-1.1/candidate-antenna-strict.txt), so the candidate was not
released:

=================================  ========================  =============================================
Figure (slow unless named)         1.0 (-7, -5, ``flat-5``)  1.1 candidate (-8, -6, ``flat-6``)
=================================  ========================  =============================================
Partition setup                    +0.719 ns                 +0.685 ns
Partition hold (fast)              +0.052 ns                 +0.062 ns
Top setup                          +0.135 ns                 +0.333 ns
Top hold (fast)                    +0.103 ns                 +0.119 ns
Flat func setup / hold             +0.135 / +0.060 ns        +0.398 / +0.063 ns
Flat shift setup                   +3.285 ns                 +4.112 ns
Clock insertion, skew (flat)       2.776 ns, 0.543 ns        2.722 ns, 0.490 ns
Top IR drop                        0.121%, ideal straps      0.504% (6.05 mV) from the strap ends
Partition IR drop                  0.106%                    0.103%
Power, top with partitions         38.87 mW                  38.80 mW
Partition power                    5.86 mW                   5.85 mW
Partition cell area, utilization   255,974 um2, 53.7%        260,983 um2, 54.1%
Top cell area                      467,881 um2               460,691 um2
Spare cells and their ties         none                      144 and 39 a partition, 144 and 44 at the top
Slew margin left, partition / top  33.6% / -2.6% (rebuild)   26.5% / 15.6%
Capacitance margin left            55.0% / 38.1% (rebuild)   44.7% / 37.2%
Strict antenna, top GDS            16 over 200, 4 over 220   57 over 200, 48 over 220
Strict antenna, partition GDS      10 over 200, 2 over 220   8 over 200, 2 over 220
=================================  ========================  =============================================

The 1.0 antenna counts of the top are those of the 1.0 record; the rebuild
here read 14 and 2 at the top and 10 and 2 in the partition
(runs/release-1.1/antenna-strict-1.0-rebuild.txt). The electrical margins of
1.0 are those of its rebuild on this machine. The worst point of the top's
drop is ``VSS`` at 2,173, 1,160 um, in the band under the engine, 1,500 um
from the nearer feed.

Top setup gained 0.2 ns, from the setup pass after the last full route.
The partition lost 0.03 ns of setup to its 354 input diodes and 217 SRAM
diodes, and its utilization rose by 0.4 points with them and the spares.
The top's drop rose from 0.12% to 0.50% because it is now fed only at the
strap ends, still a third of its 1.5% share. The slew margins are the
smallest pin of each level: a bank data input in the partition, and a tag
SRAM data input at the top, which the ECO's 0.42 ns rule leaves just under.

The strict antenna reading got worse at the top. Its worst gates are hold
delay cells right behind partition inputs, at up to 774.8
(``u_part0/hold4679`` behind ``sv_current[14]``). The partition's diode on
``sv_current[14]`` stands 13 um above the pin, and the router joined it to
the net through Metal3, while the pin, the 43 um of Metal2 to the hold
cell and the top's wires meet on Metal2. So the diode protects nothing at
Metal2, and the top, which in 1.0 put its own diode beside every partition
input, no longer does. The partition's LEF gives that diode's diffusion on
the pin's layer, which is not true of such pins, so the top's antenna
repair and sign-off saw no violation. Inside the partition one gate behind
bank 3's address and control pins still reads 226.3 with the new diodes in.
Both stay open (README, "Open items").

``make handoff`` failed on this build at first: the hand-off's own timing
session named the spare cells' open outputs among unannotated drivers and
warned 156 times a level, which its constraint check counts as failures.
The session now skips them (22994ff), and on the same build ``make
handoff`` and ``make handoff-trial`` then passed: the pins-only DEF shows
the top's 122 supply pin shapes at the strap ends, and the top timed from
the hand-off folder alone agrees with sign-off within 3 ps (limit 0.174 ns,
runs/release-1.1/candidate-handoff-trial.txt).

Antenna diodes joined on the pin's layer
========================================

The candidate's strict reading showed that a diode placed near a pin is not
enough: it must join the net on the pin's layer. The design and flow of
d2de2dd change three things (plan, "Antenna protection"):

- The partition's floorplan reserves, for each of its 356 inputs, clocks
  included, a diode site in the first row straight above the pin, with the
  diode's A pin under the pin's track, and fixes it there
  (``flow/floorplan_solve_part.tcl``). No later legalization moves it. The
  route stage joins each diode to its input's net once the repairs have
  run, matching diode and pin by position, and stops if one is unmatched
  (``flow/route_solve_part.tcl``).
- Each SRAM input whose driver stands more than 100 um away gets its diode
  fixed with the A pin under the SRAM pin's track, in the first free row
  beyond the halo on the pin's side (``flow/sram_inputs.tcl``).
- ``make diode-joins`` reads the routed partition's DEF and fails if any
  gate behind an input pin can be reached from the pin, on the pin's layer
  or any layer above it, without passing the pin's diode. It passes on the
  good case in tests/cases/diode_joins and fails on the bad one, both in CI.

The partition's LEF then states each input's diode on the pin's layer,
which is now true of every input, and the top keeps its own diode beside
each gate that a partition drives.

Sign-off of release 1.1
=======================

``make signoff THREADS=8 RECORD=1`` from a fresh clone of f1e46b2 (the
design and flow of d2de2dd, with the integration notes' antenna section)
into an empty build folder took 76 minutes and ended with make's exit
status 0 (runs/release-1.1/signoff.txt). These are the runs
``signoff-solve_part-9``, ``signoff-atria_ics-7`` and ``flat-7``::

    SIGNOFF PASS solve_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS atria_ics: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    flat timing PASS: func setup WNS 0.366, func hold WNS 0.058, shift setup WNS 3.700, worst crossing 0.202 ns, 0 failures
    clock report PASS: clk insertion 2.728 ns (slow), skew 0.539 ns (slow), partition pins 0.865 ns, inside 1.783 ns
    diode joins PASS: each of 356 inputs reaches its gates only with its diode, on its pin's layer and every layer above

An earlier run of the same design (d2de2dd) on another machine of this
kind gave the same sign-off figures, to every digit that was kept of it
(setup, hold, power, cell area, IR drop, flat timing, clock report,
margins). Its build is gone, so its checksums cannot be set beside those in
runs/release-1.1/checksums.txt.

On the same build, ``signoff run --release`` passed at both levels, each
with its own output folder (29 checks at the partition and 30 at the top,
runs/release-1.1/release-solve_part.txt and release-atria_ics.txt), ``make
handoff`` and ``make handoff-trial`` passed (the top timed from the
hand-off folder alone agrees with sign-off within 2 ps, limit 0.174 ns,
runs/release-1.1/handoff-trial.txt), and ``make antenna-strict`` passed
(runs/release-1.1/antenna-strict.txt). runs/signoff.csv holds this run's
figures.

=================================  ========================  ========================  ==========================
Figure (slow unless named)         1.0 (-7, -5, ``flat-5``)  Candidate (-8, -6, -6)    Release 1.1 (-9, -7, -7)
=================================  ========================  ========================  ==========================
Partition setup                    +0.719 ns                 +0.685 ns                 +0.515 ns
Partition hold (fast)              +0.052 ns                 +0.062 ns                 +0.055 ns
Top setup                          +0.135 ns                 +0.333 ns                 +0.300 ns
Top hold (fast)                    +0.103 ns                 +0.119 ns                 +0.063 ns
Flat func setup / hold             +0.135 / +0.060 ns        +0.398 / +0.063 ns        +0.366 / +0.058 ns
Flat shift setup                   +3.285 ns                 +4.112 ns                 +3.700 ns
Clock insertion, skew (flat)       2.776 ns, 0.543 ns        2.722 ns, 0.490 ns        2.728 ns, 0.539 ns
Top IR drop                        0.121%, ideal straps      0.504% from strap ends    0.485% (5.81 mV) from strap ends
Partition IR drop                  0.106%                    0.103%                    0.091%
Power, top with partitions         38.87 mW                  38.80 mW                  38.43 mW
Partition power                    5.86 mW                   5.85 mW                   5.76 mW
Partition cell area, utilization   255,974 um2, 53.7%        260,983 um2, 54.1%        261,280 um2, 54.1%
Top cell area                      467,881 um2               460,691 um2               463,351 um2
Cells after the ECO, part / top    not recorded              18,304 / 23,554           18,317 / 23,690
Spare cells and their ties         none                      144 and 39 / 144 and 44   144 and 39 / 144 and 44
Slew margin left, partition / top  33.6% / -2.6% (rebuild)   26.5% / 15.6%             31.8% / 15.9%
Capacitance margin left            55.0% / 38.1% (rebuild)   44.7% / 37.2%             53.4% / 35.0%
Strict antenna, top GDS            16 over 200, 4 over 220   57 over 200, 48 over 220  4 over 200, 0 over 220
Strict antenna, partition GDS      10 over 200, 2 over 220   8 over 200, 2 over 220    4 over 200, 0 over 220
=================================  ========================  ========================  ==========================

The cell counts are the stage logs' "logic and buffers", spares and their
ties apart. The smallest electrical margins are ``g_bank[1]`` SRAM
``A_DIN[34]`` (slew) and ``g_bank[3]`` SRAM ``A_DOUT[5]`` (capacitance) in
the partition, and the tag SRAM's ``A_DIN[8]`` (slew) and the work SRAM's
``A_DOUT[9]`` (capacitance) at the top (runs/release-1.1/margins.txt). The
worst point of the top's drop is on ``VSS`` near 2,421, 1,130 um, in the
band under the engine.

Strict antenna reading, worst gates. The four left over 200 are two gate
polygons each of two inputs of bank 0's SRAM inside the partition, read
again in the top's GDS; no gate of the top's own reads over 200:

=====  ==========================================  =====  =================================================
1.0    Gate (rebuild of 1.0, both GDS)             1.1    Gate (release 1.1, both GDS)
=====  ==========================================  =====  =================================================
226.4  ``g_bank[3]`` SRAM, at 1375.65, 755.51 um   206.5  ``g_bank[0]`` SRAM, at 260.295, 317.79 um
226.4  ``g_bank[3]`` SRAM, at 1375.65, 753.91 um   206.5  ``g_bank[0]`` SRAM, at 260.295, 315.765 um
212.7  ``g_bank[3]`` SRAM, at 1363.92, 762.31 um   206.0  ``g_bank[0]`` SRAM, at 454.295, 317.79 um
212.7  ``g_bank[3]`` SRAM, at 1363.92, 763.91 um   206.0  ``g_bank[0]`` SRAM, at 454.295, 315.765 um
207.2  ``g_bank[0]`` SRAM, at 316.495, 317.79 um   none   (no fifth gate over 200)
=====  ==========================================  =====  =================================================

The 1.0 record of the other machine also had 292.4 at ``u_part3/hold4646``
behind ``sv_current[158]``; in release 1.1 every partition input's diode
joins on the pin's layer, and ``make diode-joins`` holds that for all 356.
The two bank 0 inputs still read 206 with their diodes in. Why was not
traced in this run; by the partition's own check, 7 of the 217 SRAM input
diodes join their pin above Metal2. A ratio up to 220 may stand.

What got worse, and why, as read from this run's reports:

- Partition setup fell from +0.685 to +0.515 ns. The worst path runs from
  ``product_step[1]`` through its fanout tree into lane 1's product adder
  (``g_lane[1].lane/product_sum[8]``). In this layout the tree's last
  stage is an ``sg13g2_buf_1`` (``place3566``) driving 164 fF, with 1.04 ns
  of slew and 1.05 ns of delay; the path's logic is the candidate's. The
  placement differs from the candidate's from the floorplan on, since the
  356 fixed diode sites in the first row change the rows that the port
  registers and their buffers get; that is the likely cause, read from
  the report and not tried in a further run.
- Top hold fell from +0.119 to +0.063 ns and flat hold from +0.063 to
  +0.058 ns; both are above the 50 ps uncertainty that sign-off already
  charges. Flat shift setup fell from 4.112 to 3.700 ns, with 3.7 ns still
  to spare.
- Clock skew rose from 0.490 to 0.539 ns, of 0.8 ns allowed, with the
  partition pins' arrival at 0.865 ns (candidate 0.866) and the inside at
  1.783 ns (1.857). Which flops set the spread was not traced.
