==========================
Atria-ICS verification
==========================

The top level is verified by one self-checking testbench, ``atria_tb``, that
drives only the ports of ``atria_ics``. It was written from the Atria-ICS
specification and plan and the Atria-ICS interface, not from the RTL. Every
voltage that leaves ``ob_voltage`` is compared bit for bit with a reference
model, and every status field that the ring reports is compared with what the
bench itself saw at the ports.

Reference model
===============

``model/atria_model.py`` is the bit-exact model of the numeric and cache rules:
the hash, the two ways with their LRU bit and the slot map, the matrix build
from the base triangle and the stamps with 24-bit saturation in the stated
order, the Gauss-Jordan inversion with its reciprocal, pivot floor and
rounding, the conversion to Q4.12 coefficients, and the solve with its
rounding, output shift and saturation. ``model/test_atria_model.py`` holds
hand-worked cases (pytest): a diagonal matrix, a scaled identity, a coupled
pair whose inverse is worked out in Q8.16 by hand, the reciprocal at the pivot
floor, a pivot fault, build saturation, coefficient and voltage rounding and
saturation. One case feeds the checker a wrong inverse entry and passes only
because the checker rejects it.

``model/gen_vectors.py`` writes the bench's inputs into ``tests/cases/``. The
network has sixteen nodes, four bus nodes and three legs of four, each with a
companion conductance to ground of 0.75 to 0.84 (Q8.16 units), so the matrix is
diagonally dominant and every inverse entry of a normal state stays below 1.
Two coupled winding pairs put positive terms off the diagonal, so the fallback
inverse also holds negative coefficients and the multipliers see both signs on
every miss. Switches 0 to 19 stamp one to three words each. Switches 20 to 23
exist for the extreme cases: 20 and 21 together almost float node 12 (inverse
entries near 10, so the coefficients saturate), 22 saturates G(3, 3) in the
build, and 23 makes the last pivot negative. The script writes 232
configuration words, 24 coefficient tables (one per state that the bench uses,
with its role in the file header), 56 current vectors with the extremes, one
changed stamp word, 16 changed diagonal base words (every ground conductance
0.25 higher, with their own fallback inverse), and 96 solves that the bench
repeats with its own solve function at start-up, so the bench's arithmetic is
held to the model before any run begins. The files must be regenerated, never
edited.

How the bench checks
====================

The bench configures the design only through the ring, as software would: it
waits for the post-reset flush to end, writes all 232 words, sets the output
shift, flushes and issues a fallback build. A top-segment command is its upper
43 bits shifted in and a ``ring_update`` pulse. Bulk writes go back to back
while the engine is idle, because the 43 shifts of the next command take
longer than a handshake, and a status read at the end shows that no update was
dropped. A stamp write during a rebuild waits for the engine, so there the
first write polls mailbox busy. Other commands poll it too. Status bits cross
through synchronizers, so a read starts four ring cycles after the event it
is meant to see.

Steps are driven on the falling edge of ``clk`` and every port is sampled on
the rising edge. At each accepted step the bench records the state, currents,
the output shift in force and the lookup outcome that its own copy of the tag
store predicts. The outcome is fixed except in three places where the
specification leaves the timing free, and there the bench accepts either:

* a step on the state being rebuilt, until a hit on it is seen (after that,
  every later step on that state must hit),
* a step on the victim's old state while its way is being replaced,
* the output shift of a step accepted between a set-shift update and the
  moment the mailbox is seen free (a step uses one shift for all 16
  voltages, and once a step shows the new shift every later one must).

In each case the voltages must match the outcome that ``ob_hit`` reports:
the state's own inverse on a hit, the fallback inverse on a miss. The bench
also checks at every edge:

* ``me_ready`` and ``ob_valid`` are low during a core reset, and no control
  output is unknown after it,
* ``me_ready`` stays low after a core reset until software has issued the
  fallback build, and for at least 3,000 cycles after that, since one
  Gauss-Jordan pass takes 16 x 15 x 16 multiply-subtracts,
* two acceptances are at least ``SOLVE_CYCLES`` apart, and a step is accepted
  only while fewer than ``OUT_DEPTH`` results are outstanding,
* ``ob_valid``, ``ob_voltage`` and ``ob_hit`` hold while ``ob_ready`` is low,
  and results leave in order, each exactly once,
* a flush on an idle design holds ``me_ready`` low for at least 64 cycles.

A rebuild must give its first hit at most 8,000 cycles after the miss, checked
with ``me_valid`` held high so that the first step that can hit is taken
(allowing one interval). The hit, miss, rebuild and per-partition saturation
counts read through the ring must equal the bench's own counts whenever
traffic is quiet.

Runs
====

Each run brings the design up from reset as above. The workload run applies
``ring_clk`` at 40 ns, the others at 20 ns to shorten configuration. Together
they take about 11 s of simulation at four lanes. The same runs also pass with
``MAC_LANES`` at 2 and 8.

================  ==========================================================  ============
Run               Stimulus and checks                                         Covers
================  ==========================================================  ============
workload          Two states are built, one step measures latency without     R1, R2,
                  contention, then 160 hits with ``me_valid`` and             throughput
                  ``ob_ready`` high. Prints ``solve_latency_cycles``, the     and latency
                  largest interval between accepted steps
                  (``solve_interval_cycles``) and ``mac_lanes`` (the
                  package's ``MAC_LANES``). Gives the activity for power at
                  8.695 ns.
back_to_back      Back-to-back steps that rotate through two hitting states,  R1
                  a state being rebuilt, a missing state and state 0, each
                  with different currents.
miss_hit_lru      Misses solved from slot 0, the rebuild bound, both ways of  LRU, slot
                  one set, eviction in LRU order (X3 replaces X2, then X2     map
                  replaces X1), set 0 filling only way 1 while slot 0 keeps
                  the fallback.
backpressure      Random ``ob_ready`` stretches and input gaps over hits and  credits,
                  misses, then a long stall that must leave exactly           output order
                  ``OUT_DEPTH`` results held.
core_reset        A core reset in mid traffic with results buffered, then a   R3, core
                  reset in the refill of a fallback build (timed from the     reset alone
                  bring-up build). ``me_valid`` stays high from the first
                  cycle after each reset, nothing may be accepted before the
                  recovery sequence ends, and the first step taken must be
                  solved from a complete slot 0 with the reset shift of 0.
ring_reset        Three ring resets in sustained traffic, each followed by    ring reset
                  an update in the first three ring cycles (one carrying a    alone
                  partly shifted fallback-build code). Traffic keeps its
                  interval, no build starts, configuration and counts are
                  unchanged, and a set-shift command afterwards works.
mailbox_reset     A ring reset just after the core took a fallback build (it  R4, core
                  runs exactly once, with command dropped clear). Ring        reset alone
                  resets 0.5 ns, 1.2 and 1.8 clk cycles after a stamp-write
                  update: the first may lose the command, the others must
                  run it or report it dropped, never both. A fresh rebuild
                  shows the base is intact. Then core resets before and
                  after the core executed a set-shift command (command
                  dropped must be set for the first, the mailbox must come
                  free each time), and two set-shift commands shifted in
                  through a core reset with the update in the first ring
                  cycle after it (may be dropped) and two cycles later (must
                  run). Steps after the recovery use only that last shift.
update_traffic    Set-shift commands, codes 0, 6 and 7, a ring reset, and     R5
                  capture with update at one edge, all under traffic with
                  random ``ob_ready``. Steps in flight keep their shift.
flush_stamps      A flush in mid rebuild (it never validates and is not       flush,
                  counted, the state misses until rebuilt again), a stamp     stamps
                  write during a rebuild (that rebuild uses the old words),   changed,
                  stamps changed holding off rebuilds until a flush. Then     fallback
                  the base changes under a rebuild and a fallback build is    build, R3,
                  issued under sustained traffic with misses in flight: it    mailbox busy
                  waits for the rebuild, runs exactly once although issued
                  twice, ends within 16,000 cycles, and misses show the old
                  fallback before it and the new one after. A second update
                  while the mailbox is busy is ignored, sets update dropped,
                  and shows mailbox busy apart from engine busy.
validate_race     The step on the probe state is moved, one rebuild at a      R7
                  time, to the cycles on either side of its validating tag
                  write (binary search from a first streamed rebuild).
                  Either outcome is accepted, but later steps must hit and
                  no second rebuild may start.
mixed_random      Random states, currents, gaps and ``ob_ready``, with        general
                  random output shifts set through the ring, rebuilds held
                  off so that every outcome is fixed.
extremes          Build saturation, coefficient saturation and a negative     saturation,
                  pivot, with output shifts 0, 31 and 12 and full-scale       pivot fault
                  currents. Checks the sticky pivot fault and its clearing,
                  the partitions' saturation counts, and a flush during a
                  fallback build (both complete).
================  ==========================================================  ============

The tracker in the bench is exact only while the test knows whether a rebuild
has ended, so a run that offers a missing state more than 3,000 cycles after a
rebuild started fails as a bench fault rather than guessing.

Lane counts
===========

``tb/run_lanes.py`` copies the RTL into ``build/tb-lanes-N/`` with
``MAC_LANES`` set to 2 and to 8 in the copy of the package, builds the bench
with Verilator and runs the workload. It fails unless the run ends in
``BENCH PASS``, prints all three figures with ``mac_lanes`` equal to N, and
holds ``solve_interval_cycles`` x ``mac_lanes`` at most 64 and
``solve_latency_cycles`` - 64 / ``mac_lanes`` at most 14.

Not covered
===========

``ob_voltage`` and ``ob_hit`` are not checked while ``ob_valid`` is low, and
the scan ports are held inactive. Update dropped is not checked after the
updates that follow a ring reset, because the specification says only that
they are ignored. A ring reset before the core's first synchronizer stage has
sampled a request loses the command without setting command dropped, since
neither side can know of it. The bench accepts this for a reset 0.5 ns after
the update.
