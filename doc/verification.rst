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
configuration words, 28 coefficient tables (one per state that the bench uses,
with its role in the file header), 56 current vectors with the extremes, one
changed stamp word, 16 changed diagonal base words (every ground conductance
0.25 higher, with their own fallback inverse), and 112 solves that the bench
repeats with its own solve function at start-up, so the bench's arithmetic is
held to the model before any run begins. The files must be regenerated, never
edited.

The last four tables belong to the states of the protocol model's
counterexamples: A = 0x000001, B = 0x000040 and C = 0x001041 in set 1, and
D = 0x000041 in set 0. A's only switch ends with a ground stamp on node 0, so
the engine's first pivot read has to wait for that last stamp update.

The bench also builds and inverts matrices itself, by the specification's
rules, and at start-up it must reproduce all 28 tables of the files bit for
bit, pivot-fault flag included. It then derives two tables that the files do
not hold. The first is a second faulting state in set 1, the first state
made of switch 23 and normal switches that faults there (0x800021). The
second is the fallback inverse of a base whose last pivot is negative.
Switch 23 grounds node 15 through -4.0, and adding the same value to base
word 135, G(15, 15), makes the fallback build fault.

How the bench checks
====================

The bench configures the design only through the ring, as software would: it
waits for the post-reset flush to end, writes all 232 words, sets the output
shift, flushes, clears status and commands a fallback build, and it reads
pivot fault once fallback ready is set. A top-segment command is its upper
43 bits shifted in and a ``ring_update`` pulse. Bulk writes go back to back
while the engine is idle, because the 43 shifts of the next command take
longer than a handshake, and a status read at the end shows that no update was
dropped. A stamp write during a rebuild waits for the engine, so there the
first write polls mailbox busy. Other commands poll it too. Status bits cross
through synchronizers, so a read starts four ring cycles after the event it
is meant to see.

The bench also keeps a model of the ring's 128 bits, which follows the
specification's rules for shift, update and capture and its count of edges
after a ring reset. Every bit that leaves ``ring_out`` is compared with the
model, except bits that a capture loaded, because the bench does not predict
status bit by bit. A ring reset makes every bit a known 0, so the long runs of
configuration commands are checked bit for bit as they pass through the ring.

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
  and results leave in order, each exactly once.

Flushes and fallback builds have checks of their own:

* a flush on an idle design holds ``me_ready`` low for 64 to 80 cycles (64 tag
  writes, with at most 16 cycles around them), and a step offered while it
  runs is taken in the first cycle after it,
* from a fallback-build command until that build ends, a status capture shows
  fallback pending or engine busy, since the command is pending until the
  build starts,
* a missing step taken in the first cycle after a fallback build is solved
  from the new fallback inverse.

A miss that starts a rebuild is looked up in the bench's own inversion of
the words that it has written to the stamp SRAM. If that rebuild meets a
pivot at or below zero, every step on its state must miss, and once it has
ended (seen as engine busy clear, or surely by 8,000 cycles) its way is
invalid and no rebuild may start until a flush. The rebuild count must not
move, and stamps changed and pivot fault must read 1.

Misses are checked against the fallback inverse of the last build that has
ended. The bench knows which base each commanded build reads and moves to its
inverse when ``me_ready`` rises after a low of more than 1,000 cycles. Two
builds in a row may keep ``me_ready`` low throughout, so a low about twice as
long as the build at bring-up counts as two builds.

A rebuild must give its first hit at most 8,000 cycles after the miss, checked
with ``me_valid`` held high so that the first step that can hit is taken
(allowing one interval). The hit, miss, rebuild and per-partition saturation
counts read through the ring must equal the bench's own counts whenever
traffic is quiet.

Runs
====

Each test brings the design up from reset as above. ``signoff`` allows at
most twelve runs, so a run can name several tests separated by commas
(``+test=ring_reset,update_traffic``), and they run one after the other in
one simulation. ring_reset and update_traffic run together, and so do the
six discard tests. Every other test has a run of its own. The workload run
applies ``ring_clk`` at 40 ns, the others at 20 ns to shorten configuration.
Together they simulate about 11.8 ms, and at four lanes they took 23 s of
wall time in our last run, on a machine busy with other jobs. All twelve
runs also pass with ``MAC_LANES`` at 2 and 8, built as below.

================  ==========================================================  ============
Test              Stimulus and checks                                         Covers
================  ==========================================================  ============
workload          Two states are built, one step measures latency without     R1, R2,
                  contention, then 160 hits with ``me_valid`` and             throughput
                  ``ob_ready`` high. Prints ``solve_latency_cycles``, the     and latency
                  largest interval between accepted steps
                  (``solve_interval_cycles``) and ``mac_lanes`` (the
                  package's ``MAC_LANES``). Gives the activity for power at
                  8.000 ns.
back_to_back      Back-to-back steps that rotate through two hitting states,  R1
                  a state being rebuilt, a missing state and state 0, each
                  with different currents.
miss_hit_lru      Misses solved from slot 0, the rebuild bound, both ways of  LRU, slot
                  one set, eviction in LRU order (X3 replaces X2, then X2     map, flush
                  replaces X1), set 0 filling only way 1 while slot 0 keeps   start
                  the fallback. Then a missing step taken one and two
                  cycles before a flush holds ``me_ready`` low: the flush
                  must wait for that step's lookup and miss pulse (done at
                  edge 4) before its 64 tag writes, so ``me_ready`` may not
                  be high again before edge 69 of the step.
backpressure      Random ``ob_ready`` stretches and input gaps over hits and  credits,
                  misses, then a long stall that must leave exactly           output order
                  ``OUT_DEPTH`` results held.
core_reset        A core reset in mid traffic with results buffered, then a   R3, core
                  reset in the refill of a fallback build (timed from the     reset alone
                  bring-up build). The first reset comes in a cycle in which
                  ``me_ready`` is high and a step is offered, and that step
                  must not be taken. ``me_valid`` stays high from the first
                  cycle after each reset, nothing may be accepted before the
                  recovery sequence ends, and the first step taken must be
                  solved from a complete slot 0 with the reset shift of 0.
ring_reset        Three ring resets in sustained traffic, each followed by    ring reset
                  an update at edge 1, 2 or 3 after the release (two with a   alone, edges
                  bit shifted in at edge 1 or 2). None has any effect and     after a ring
                  update dropped stays clear. Then ``ring_in`` high at edges  reset
                  1 to 4 must put exactly two ones into the ring, a
                  set-shift code updated at edge 5 must be ignored and set
                  update dropped, and the same code updated at edge 6 must
                  run. Traffic keeps its interval, no build starts, counts
                  are unchanged, and a set-shift command afterwards works.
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
                  Command dropped stays set through code 6 and a flush, and
                  clear status clears it.
update_traffic    Set-shift commands, codes 0, 6 and 7, a ring reset, and     R5
                  capture with update at one edge, all under traffic with
                  random ``ob_ready``. Steps in flight keep their shift.
                  Runs after ring_reset in the same simulation.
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
                  and shows mailbox busy apart from engine busy. Then two     fallback
                  fallback builds in a row under traffic that always misses.  ready,
                  The original base goes back, one step is taken just after   no drain,
                  the first command and status is captured while the build    second
                  waits for it to drain. The changed base is written during   build
                  the first build and a second command makes a second build
                  follow, which alone can bring that base to slot 0. The
                  step in the first cycle after each build is solved from
                  that build's inverse.
validate_race     The first offset from a miss at which a step on the same    R7, protocol
                  state hits is found for D and A (a streamed rebuild, then   models
                  single steps on fresh rebuilds). The bypass window puts
                  the validating write at edge 2 of that step, so A's write
                  is then placed at edges 0 to 5 of a step on A. Either
                  outcome is accepted, but later steps must hit and the
                  rebuild count must rise by exactly one. The counterexample
                  cases follow, as listed below. The missing step of each
                  probe is held through a flush and taken in the first
                  cycle after it.
mixed_random      Random states, currents, gaps and ``ob_ready``, with        general
                  random output shifts set through the ring, rebuilds held
                  off so that every outcome is fixed.
extremes          Build saturation, coefficient saturation and a negative     saturation,
                  pivot, with output shifts 0, 31 and 12 and full-scale       pivot fault,
                  currents. The negative-pivot state's rebuild is discarded,  saturation
                  so its steps are solved from slot 0. 1,040 steps that       count past
                  saturate all four partitions at shift 0 carry every         1,024
                  saturation count past 1,024. Checks the sticky pivot fault
                  and its clearing, the partitions' saturation counts, and a
                  flush during a fallback build (both complete).
discard           B in way 0 and A in way 1 of set 1, with the LRU bit at     discarded
                  way 0. The second faulting state replaces B and is          rebuild,
                  discarded while steps on it and on A alternate: it never    stamps
                  hits, A keeps hitting, and the rebuild count does not       changed
                  change. Then B, C and the faulting state miss and start
                  nothing. After a flush and clear status, C is rebuilt into
                  the discarded way and B into the other, and both hit.
discard_race      Steps on the second faulting state at full rate across its  discarded
                  discarding tag write, over 16 rebuilds with the stream      rebuild,
                  starting one cycle later after each miss, so the write      protocol
                  lands at every edge of some step, 0 to 5 included. Every    models
                  step must miss, and no rebuild starts after the discard.
discard_pair      The pivot-fault state (set 32) and the second faulting      discarded
                  state (set 1) stepped in turn. The first miss is            rebuild
                  discarded, and four status reads under the same traffic
                  show the engine idle. After a flush the other state comes
                  first, with the same result.
discard_clear     A discard, then a flush alone. The next rebuild validates   fault of the
                  with the sticky pivot fault still set. Clear status clears  rebuild, not
                  it, and the rebuild after that validates too.               the sticky
                                                                              flag
discard_resets    A faulted rebuild cut by a flush 1,500 cycles in, and by    discard with
                  one 250 cycles before a rebuild of A gives its first hit    flush, core
                  (after the last pivot). Stamps changed reads 0 and a good   reset and
                  rebuild follows each. Two ring resets at the same points    ring reset,
                  under traffic change nothing, and the rebuild is            start-up
                  discarded as usual. A core reset at the late point under
                  traffic, with a step on A offered from the first cycle
                  after it. Nothing is taken before the recovery, pivot
                  fault reads 0 after it, and A's rebuild validates.
discard_fallback  Start-up on a base whose last pivot is negative. The        fallback
                  fallback build completes, fallback ready and pivot fault    build with a
                  are set and stamps changed is clear, misses are checked     pivot fault,
                  against that slot 0, and the first miss's rebuild on the    start-up
                  same base is discarded. The original base then goes back    order
                  by a stamp write, flush, clear status and fallback build,
                  pivot fault reads 0, and a rebuild validates.
================  ==========================================================  ============

Protocol model counterexamples
==============================

Every counterexample of the cache protocol models is a bench case. The edge
numbers count from the acceptance of the step in question, as in the models.

=======================================  ==============  =========================================
Counterexample                           Run             Bench case
=======================================  ==============  =========================================
Validating write at the compare edge     validate_race   A's validating write at edges 0 to 5 of
                                                         a step on A: a hit or a miss, no second
                                                         rebuild, the count up by one
Bypass in the wrong set                  validate_race   C in way 0 and A in way 1 of set 1, D's
                                                         validating write in set 0 at edge 2 of
                                                         a step on A: A hits and nothing starts
LRU update and validation at one edge    validate_race   B in way 0, A rebuilt into way 1, a hit
                                                         on B with A's validating write at its
                                                         edge 3, C one interval later: C
                                                         replaces B, then A hits and B misses.
                                                         B's voltages show its solve read its
                                                         own inverse.
Refill into a slot that a solve reads    validate_race   Not reachable from the ports. The LRU
                                                         case above is the nearest.
Validation before the last refill word   validate_race   Hits on B back to back through A's
                                                         refill, then A at edge 2 of its
                                                         validation, its voltages checked
Fallback ready before every word         flush_stamps    A missing step in the first cycle after
                                                         each fallback build, checked against
                                                         the new fallback inverse
Faulted rebuild validated                discard_race    Steps on a faulting state with its
                                                         discarding write at every edge of some
                                                         step. Each misses and nothing starts.
                                                         In discard, a state cached before the
                                                         fault keeps hitting.
Fallback build without the drain         flush_stamps    Steps that all miss before and after
                                                         each build, one in flight at the first
                                                         command, each showing exactly the old
                                                         or the new fallback
=======================================  ==============  =========================================

The protocol model names A as the state that is rebuilt in the LRU case. The
bench swaps the names A and B there, because it measures the timing of A's
rebuild only. The bench cannot see the tag SRAM, so it places a validating
write by its delay from the miss, as measured on earlier rebuilds of the same
state.

The tracker in the bench is exact only while the test knows whether a rebuild
has ended, so a run that offers a missing state more than 3,000 cycles after a
rebuild started fails as a bench fault rather than guessing. A rebuild that
will fault holds rebuilds off in the tracker from its start, because no other
rebuild can start before the flush that must follow it.

Lane counts
===========

``tb/run_lanes.py`` copies the RTL into ``build/tb-lanes-N/`` with
``MAC_LANES`` set to 2 and to 8 in the copy of the package, builds the bench
with Verilator and runs the workload. It fails unless the run ends in
``BENCH PASS``, prints all three figures with ``mac_lanes`` equal to N, and
holds ``solve_interval_cycles`` x ``mac_lanes`` at most 64 and
``solve_latency_cycles`` - 64 / ``mac_lanes`` at most 14.

Lockstep comparison with release 1.2
====================================

The block must behave exactly as release 1.2 at every port, cycle for
cycle, except in two cases that the RTL now repairs: a miss in the cycle in
which a ring stamp write is granted (1.2 starts a rebuild that reads a
half-updated matrix), and a core reset while software works on the ring
(1.2 takes an update for the core in reset and loses it, and its status
reads flush running and stamps changed as 0). The bench above cannot show
the rest, because it accepts a hit or a miss wherever a rebuild races a
step and it does not hold the latency to a figure. We therefore keep
release 1.2's RTL as a reference and run it beside the RTL of the checkout
on the same inputs.

``scripts/reference_rtl.py`` takes the files that ``design.json`` lists at
the tag ``v1.2``, applies the RTL part of that tag's ``eco/eco1.patch``, and
prefixes every module and package with ``ref12_``, so that both designs can
be elaborated in one simulation. The copy is committed in
``tests/reference/rtl_1.2/``, because a checkout need not carry tags, and
its files must not be edited. ``make lockstep-reference`` writes a fresh copy
from the tag into the build folder and compares the two. It fails where the
tag is missing, so it is not part of CI. ``LOCKSTEP_REFERENCE_COMMIT`` can
name a commit of release 1.2 instead. The tag is commit 990ae15, whose
``rtl/``, ``design.json`` file list and ``eco/eco1.patch`` are those of
612c29a, and the committed copy is what it gives.

Bench
-----

``tests/lockstep/lockstep_tb.sv`` holds ``atria_ics``, from the file list of
``design.json`` with ``FUNCTIONAL`` defined, and ``ref12_atria_ics`` side by
side under Verilator, with the kit's SRAM models and the bench's clock-gate
model. Both get the same inputs in ``func`` mode, with ``scan_en`` and
``scan_mode`` low. A quarter period after every rising and every falling
edge of ``clk``, the bench compares ``me_ready``, ``ob_valid``,
``ob_voltage``, ``ob_hit`` and ``ring_out`` of the two designs, and it
compares ``ring_out`` again a quarter period after every edge of
``ring_clk``. ``ob_voltage`` and ``ob_hit`` are compared whether or not
``ob_valid`` is high. At the first sample that differs, the bench prints a
line for each port that differs and ends with ``LOCKSTEP FAIL``, for
example::

   MISMATCH cycle 34594 port ob_valid: 2.0 0, 1.2 1

The stimulus is random and needs no prediction, since the reference is the
judge. After power-up the bench writes the 232 configuration words of
``tests/cases/`` and runs the software start-up, and then draws the
following until the run's cycle count is reached:

=====================  ======================================================
Stimulus               How it is applied
=====================  ======================================================
Steps                  ``me_valid`` at a random rate (10% to 100% of the
                       cycles) and held until taken. 80% of the steps come
                       from a working set of four table states that changes
                       during the run, 10% from 22 states of the vector
                       files, 4% carry switch 23, whose rebuild meets a
                       negative pivot, and 6% are new random states.
                       ``me_state`` and ``me_current`` are random while
                       ``me_valid`` is low.
Backpressure           ``ob_ready`` in random stretches, high 20% to 100% of
                       the time.
Ring commands          Sent when a status read shows the mailbox free: stamp
                       writes (a configured word again, the changed stamp
                       word and back, random words into the stamps and past
                       them), flush, set output shift, fallback build,
                       clear status, and codes 0, 6 and 7.
Ring corner cases      Status reads, an update one edge after the last (so
                       that it meets a busy mailbox), capture and update
                       together.
Discards               A flush and clear status, then steps mostly on the
                       faulting state 0x800000, with status reads until the
                       discard shows or 16,000 cycles have passed.
Core reset             Asserted and released at random points of a cycle,
                       for 1 to 9 cycles, sometimes during a command's
                       transfer, then flush, set shift, clear status and a
                       fallback build. Steps stay offered throughout.
Ring reset             1 to 4 ring cycles long, alone or with a core reset,
                       in traffic.
=====================  ======================================================

Where the draw has not brought backpressure, a discard, a core reset, a
ring reset, a dropped update or a command of code 6 by 20%, 25%, 40%, 50%,
60% and 70% of the run, the bench applies one. At the end it prints how
often each class was seen at the ports, and a class that was never seen
fails the run:

=====================  ======================================================
Class                  Counted as
=====================  ======================================================
hits, misses           ``ob_valid`` and ``ob_ready`` high at an edge, by
                       ``ob_hit``
backpressure cycles    ``ob_valid`` high and ``ob_ready`` low at an edge
rebuilds               increase of the rebuild count between status reads
discards               stamps changed newly set beside pivot fault in a
                       status read, with no stamp write or core reset since
                       the read before (the fault sets pivot fault during
                       the rebuild, and the discarding tag write sets
                       stamps changed)
ring commands          counted by code as they are sent: stamp writes (the
                       232 of power-up included), flushes, fallback builds,
                       shift sets, status clears, other commands
dropped updates        update dropped read after a second, early update
resets                 assertions of ``rst_n`` (core resets) and
                       ``ring_rst_n`` (ring resets)
repaired races         ``clk`` edges at which the engines' ``start_miss``
                       differ (the first repair)
repaired updates       ``ring_clk`` edges at which the mailboxes'
                       ``accept_update`` differ (the second repair)
repaired captures      captures at which the synchronized core flags differ
                       (the second repair)
=====================  ======================================================

The last three are read inside both designs, so that a run shows whether its
traffic reached a repaired case. In the six seeds below all three are 0: the
random traffic holds a core reset for at most nine ``clk`` cycles and never
placed a miss on the grant of a stamp write, so every compared cycle is one
where the two designs must agree.

``tests/lockstep/run_lockstep.py`` runs each seed as a simulation of its
own and fails unless every run ends with ``LOCKSTEP PASS``. ``make
lockstep`` builds the bench and runs seeds 1 to 6, each with 250,000 cycles
of traffic after start-up and ``ring_clk`` at 20, 27.3, 40, 23.1, 33.7 and
20.9 ns, so that the two clocks meet at a different phase in each.

One run of ``make lockstep THREADS=3`` took 2 min 30 s, of which the
Verilator build was 89 s, on a machine busy with other jobs. Every seed
passed:

====  ============  =========  =====  ======  ========  ========  ======  ======
Seed  ``ring_clk``  Cycles     Hits   Misses  Rebuilds  Discards  Core    Ring
      (ns)          compared                                      resets  resets
====  ============  =========  =====  ======  ========  ========  ======  ======
1     20.0          287,877    1,898  10,007  9         3         2       2
2     27.3          396,887    2,761  12,228  14        3         5       3
3     40.0          323,963    5,305  6,531   11        2         4       4
4     23.1          294,510    425    13,425  9         3         2       5
5     33.7          309,954    2,120  9,373   15        2         2       4
6     20.9          288,621    1,637  8,599   8         3         1       1
====  ============  =========  =====  ======  ========  ========  ======  ======

Over the six seeds the ports saw 1,901,812 compared ``clk`` cycles, 329,440
backpressure cycles, 57 flushes, 2,178 stamp writes, 31 fallback builds, 47
set-shift and 60 clear-status commands, 8 commands of codes 0, 6 and 7 and
11 dropped updates. Misses outnumber hits by about four to one, because
flushes, stamp writes and discards keep stopping rebuilds and a rebuild
takes several thousand cycles.

``make lockstep-repaired`` runs seeds 1 and 2 with ``+held_reset``, which
holds ``rst_n`` low for 3,000 ``clk`` cycles right after start-up while the
ring sends a stamp write and reads status. It passes only if every seed
fails with a mismatch on ``ring_out`` and has counted a repaired update and
a repaired capture, so the counters and the second repair are both seen at
work. The first repair is shown at the ports by the top's extra bench
(Top extra bench).

``make lockstep-bad`` applies ``tests/cases/lockstep_bad/ob_valid_delay.patch``
to a copy of the RTL with ``scripts/eco_source.py``. The patch puts one more
register stage behind ``ob_valid``, ``ob_voltage`` and ``ob_hit``. The
target builds the same bench on that copy and passes only if the run fails
with a mismatch on ``ob_valid``.

``make lockstep-formal`` runs ``tests/lockstep/formal.py``, which reads both
designs into Yosys with ``read_slang`` (the reference with its prefix taken
off again), keeps their hierarchy, and leaves the kit's SRAMs and clock-gate
cell as black boxes. eqy then matches registers and nets by name and proves
each partition between them with its ``sat`` strategy. A partition that is
not proven, a time-out or an error fails the target. On the RTL of release
2.0 eqy proved all 14,785 partitions equivalent in 32 min of wall time at
three jobs. That is far beyond CI's time, so the proof runs only by hand. It
cannot pass on the present RTL, which differs from 1.2's in the two repairs
by design. Run on it, eqy stops while partitioning, because the mailbox's
new input from the core reset synchronizer on ``ring_clk`` has no
counterpart in 1.2, and the target fails with no proof. The lockstep runs
are therefore the only comparison of the present RTL with 1.2's.
``make lockstep-formal-bad`` runs it on the delayed copy above and passes
only if no proof results. There eqy stops while partitioning, because the
reference's ``ob_voltage`` matches both ``ob_voltage`` and the copy's
``collect_voltage``, so the copy is seen to fail but not through a partition
proven unequal. A restructuring that renames or retimes registers leaves
nets that the name match cannot pair, and the proof may then not decide, in
which case the lockstep runs remain the check.

What the lockstep check does not compare
----------------------------------------

``scan_out`` and the ``shift`` mode are not compared. The RTL ties
``scan_out`` low and the flow stitches the chains, and in 2.0 the folded
``rebuild_fault`` flop joins a chain, so the chains differ from 1.2's by
design. The scan shift simulation covers them on the netlist. Verilator is
two-state and starts every register and SRAM word of both designs at 0, so
a difference that shows only through an unknown value is not seen, which is
the four-state reset check's job. In simulation the stamp SRAM keeps its
words across a core reset, so the bench does not write them again after one.
``clk`` runs at 8.000 ns only, and ``ring_clk`` at 20 to 40 ns, faster than
the specification's 25 MHz in most seeds so that more happens in a run. The
comparison is of RTL with RTL. The netlists are held to the 2.0 RTL by
``equiv``.

Mutants
=======

``signoff`` draws 30 mutants over all modules and 20 in control logic, and a
mutant is caught when some run fails. The bars are 26 of 30 and 14 of 20. A
mutant that changes only a RAM's idle pins, reads that no output uses or scan
mode is set aside by rule and redrawn, and one that a proof shows to change no
output is replaced. On the RTL of release 2.0 we ran ``signoff run CONFIG
--only design,bench,coverage,mutants -j 3`` on both configurations, and at the
top once more with ``--seed 2``. Every draw passes its bars:

==================  ============  ==============  =========  ==========  ==========
Draw                All modules   Control logic   Survivors  Set aside   Equivalent
==================  ============  ==============  =========  ==========  ==========
Top, default        27 of 30      20 of 20        3          4           1
Top, ``--seed 2``   27 of 30      19 of 20        4          2           1
Partition           27 of 30      18 of 20        5          2           0
Top, 2.0.1          27 of 30      19 of 20        4          4           1
==================  ============  ==============  =========  ==========  ==========

The last row is the default draw of the run of record of release 2.0.1
(``signoff-atria_ics-10``) on the repaired RTL. It keeps the three survivors
of 2.0's default draw and adds one in control logic, 97, the new core
reset synchronizer on ``ring_clk`` held released. The partition's RTL and
draw are unchanged.

The seed 2 draw and the partition's draw give release 1.2's figures with the
same survivors. The top's default draw caught 28 of 30 on release 1.2's RTL,
and on 2.0's RTL it holds one more survivor, the mailbox's settle counter.
These figures are from the locked bench alone. The extra bench of the
partition below is not part of them.

No drawn mutant touches the valid bit that the lookup's bypass takes from
the engine's tag write. We tried one by hand on a copy of release 1.2's RTL,
a bypass that ignores that bit, so that a discarding write looks like a
validating one. discard_race fails at two of its 16 phases, and discard
passes.

Top level
---------

The survivors below change nothing that the ports can show, or nothing that
the specification fixes, but their proof did not finish in the minute that
``signoff`` allows. The first three are from the default draw and the others
from the draw of ``--seed 2``. No test can catch them, so none was added.

Survivor 97 of release 2.0.1's draw, ``u_core_reset_ring.released`` stuck
at 1, does change the ports: the mailbox takes an update while the core is
in reset, and the core then drops it with command dropped set. The locked
bench's ``mailbox_reset`` accepts either dropped bit after a core reset, so
it passes. The top's extra bench catches it (Top extra bench).

=============================================  ================================================
Survivor                                       Why no test at the ports reaches it
=============================================  ================================================
``u_ring.u_mailbox.core_settle[1]`` inverted   The counter that holds the mailbox off after a
at its output                                  core reset then reads 2, 1, 0 and 3 where the
                                               design reads 0, 1, 2 and 3, so it settles at
                                               the same third edge. Nothing else reads it.
``u_input.gap_count`` never reset              ``me_ready`` stays low for thousands of cycles
                                               after a core reset, until the fallback build
                                               ends, and the counter runs down to zero within
                                               15 cycles.
``walk[1]`` stuck at 1 in ``walk != 8'd0``     The scale op on the pivot also reads the pivot
(``gj_engine`` read enable)                    entry. No op uses that word and no write to it
                                               is in flight, so neither timing nor values
                                               change.
``u_lookup.miss_valid`` never reset            ``compare_valid`` is reset, so the pulse clears
                                               on the first edge of the reset, while the engine
                                               is still in reset.
``refill_taken`` stuck at 0 in                 The held refill word is written again to its
``part_port``'s refill buffer                  own address whenever the bank is free, until
                                               the next word replaces it. Reads see the same
                                               data.
``partial_low[6]`` stuck at 1 in the           Forcing it only sets bit 6 of the sum, which
Gauss-Jordan product                           lies below the rounding bit and never carries
                                               into the result.
``~flush_start`` stuck at 1 in the engine's    The tag port is granted only while no flush
tag request                                    runs, and ``flush_start`` comes only while one
                                               runs.
=============================================  ================================================

The first stage of the ring reset synchronizer, never reset, makes the ring
side leave reset one edge early. It survived while the specification left
the edges after a ring reset open. The specification now counts them, and
ring_reset catches the mutant three ways: a bit shifted in at edge 2 turns
the update at edge 3 into a fallback-build code that sets update dropped, the
bits of edges 1 to 4 put three ones into the ring instead of two, and the
set-shift code updated at edge 5 runs.

Partition
---------

The locked bench tests the partition where it stands, so its mutants are
judged at the top's ports and ring. The proof in ``signoff`` works on the
partition alone, with free inputs and the SRAMs cut out, and there all five
survivors change the outputs. Two of them also change what the partition's
own pins show, under inputs that the Atria-ICS interface allows but that the
top never drives. The extra bench below catches both. The locked bench does
not yet contain either test, so they are proposed for it. The other three
change nothing at the partition's pins under any input that the interface
allows.

=============================================  ================================================
Survivor (partition draw)                      Test that catches it, or why none can
=============================================  ================================================
``port.port_gate.enable`` stuck at 1           Caught by ``part_tb`` at both seeds, and not by
                                               the locked bench. The port registers then load
                                               in every cycle, so the reads of words 1 to 3
                                               take whatever slot is on ``sv_slot`` by then,
                                               and the round takes a later shift. The top
                                               holds every request field between starts, but
                                               ``part_tb`` changes them in every cycle, and
                                               the first solve of seed 1 already fails.
``stream_step != LAST_STEP`` stuck at 1 in     Caught by ``part_tb`` at both seeds, and not by
bank 0's read                                  the locked bench. Bank 0 then also reads at the
                                               last stream step. When the next start follows
                                               one cycle later, the bank is read in two cycles
                                               in a row, and a refill word waiting for it is
                                               overwritten by the next word two cycles behind.
                                               The engine sends a partition at most one word
                                               every four cycles, but ``part_tb`` sends them
                                               two cycles apart, and the lost word shows in
                                               the next solve of its slot.
``ring.count_sync.q`` never reset              No test. ``ring_rst_n`` is a synchronized reset,
                                               released just after a ``ring_clk`` edge, so
                                               every reset spans at least one edge. At that
                                               edge the flop loads the first stage, which the
                                               reset holds at 0, so it leaves reset at 0 as in
                                               the design.
``test_enable`` inverted at bank 2's word      No test. The word register then loads in every
gate                                           cycle instead of the cycle after each read. The
                                               kit's model changes the macro output only on a
                                               read, and the wrapper holds read enable low
                                               during a write, so the register holds the same
                                               word either way. A core reset between a read
                                               and that load leaves a different stale word,
                                               but every solve reads each of its words before
                                               using it.
``g_bank[3].bank.read_done`` stuck at 1        No test, for the same reason. ``read_done``
                                               only opens bank 3's word gate.
=============================================  ================================================

``extremes`` catches the saturation count's bit 10, a survivor of release
1.1, with 1,040 steps that saturate all four partitions.

The read enable of the tag and bank SRAMs held high during writes passes the
written word to the macro output. Both data registers load only in the cycle
after a read, and a write never shares a cycle with a read, so the word is
never registered. ``signoff`` sets these aside by rule.

Partition extra bench
---------------------

``tests/extra_bench/part_tb.sv`` is a self-checking bench of ``solve_part``
at its own pins, written from the partition ports and the table of requests
that meet in the Atria-ICS interface. It drives the request and refill ports
as the interface allows, where the top is more regular, and keeps to the
rules that ``signoff`` sets for a bench (no reach into the design, no file
written, a watchdog and ``BENCH PASS`` as the last line).

The bench writes every coefficient through the refill port and keeps its own
copy of the four banks. It uses two groups of 16 slots spread over the whole
slot range. In each of six rounds it solves the slots of one group, each slot
twice, while it writes the other group again, and at the end it solves the
group written last. Refill words come two cycles apart, or three in one case
of five, and in bank order, so every bank gets a word every eight cycles.
Starts come ``SOLVE_CYCLES`` apart, one cycle more, or two to eight cycles
more. Rounds 3 and 5 are directed: every start comes one cycle later than the
fastest, and words come exactly two cycles apart with all of bank 0's first.
Between starts every request field changes in every cycle, and the refill
fields change while ``rf_valid`` is low. Coefficients and currents are
random, with full-scale values and small values mixed in, and the output
shift takes all 32 values.

Every result must come exactly 20 cycles after the partition takes
``sv_start`` (at four lanes), and ``rs_voltage`` must equal the bench's own
rounding: the sum of the 16 products plus half an output step, shifted
arithmetically and clipped to 24 bits. At the end the saturation count is
read through the ring segment and must equal the number of solves with a
clipped result since the last core reset.

Both resets are applied in traffic. In round 2 a core reset is asserted
between a falling and a rising edge of ``clk``, with solves, bank reads and a
refill word in flight, and held for three edges. No result may come for the
solves in flight, and the saturation count returns to 0. Bank contents are
undefined after a core reset, so both groups are written again. In the first
cycle after the reset a refill word comes and a solve starts with zero
currents and a nonzero shift, whose result must be 0 whatever the
coefficients. In round 4 a ring reset is asserted in mid ``ring_clk`` cycle
and released just after a rising edge, as the top's synchronizer releases it.
Traffic must go on unchanged, and the segment must read 0 after it.

Seeds 1 and 2 each run 225 solves (113 and 124 with an interval of 17 cycles,
41 and 47 saturated), in about 45 us of simulated time.

The surviving mutations are kept as patches of ``rtl/`` in
``tests/cases/mutants/``, each made to change only the instance that
``signoff`` named, and ``tests/cases/mutants/mutants.txt`` lists them with the
outcome that this page gives. ``tests/extra_bench/run_extra_bench.py`` builds
the bench with Verilator on a copy of the RTL, with or without a patch.

==============================  ================================================
Target                          What it runs
==============================  ================================================
``make extra-bench``            ``part_tb`` on the checkout's RTL, seeds 1 and
                                2, in ``build/extra_bench/bench``. Both must
                                pass.
``make extra-bench-mutants``    ``part_tb`` on an unmutated copy and on one copy
                                for each listed patch, in
                                ``build/extra_bench/mutants``. It fails unless
                                the unmutated copy passes and every mutant is
                                caught or survives as listed. A patch that does
                                not apply or changes none of the partition's
                                files, a failed build, or a run that ends with
                                neither ``BENCH PASS`` nor ``BENCH FAIL`` fails
                                the target.
==============================  ================================================

``make extra-bench-mutants THREADS=3`` on 2.0's RTL took 81 s (213 s of CPU,
nearly all of it in the six C++ builds) and gave:

====================================  ========  =============================================
Mutation                              Outcome   First failure
====================================  ========  =============================================
none                                  passes    both seeds pass
``part_port_gate_open``               caught    seed 1, cycle 596, the first result checked
``part_bank0_last_step_read``         caught    seed 1, cycle 1,239, row 0 of slot 100
``part_ring_sync_no_reset``           survives  both seeds pass
``part_bank2_word_gate_test_enable``  survives  both seeds pass
``part_bank3_read_done``              survives  both seeds pass
====================================  ========  =============================================

Both caught mutants fail at both seeds. We also ran the bank 0 mutant at
seeds 3 to 10 by hand, and every one failed while the unmutated RTL passed.

With ``part_tb`` (seeds 1 and 2) named as an ``[[extra_bench]]`` in a
configuration that includes the partition's own, the partition's draw
catches 28 of 30 and 19 of 20, with mutants 3 and 110 caught by
``part_tb`` at seed 1, and ``signoff`` notes that 27 of 30 and 18 of 20 by the
locked bench alone is what binds at a release. The committed configuration
does not name ``part_tb``.

Top extra bench
===============

``tests/extra_bench/top_tb.sv`` is a directed bench of ``atria_ics`` at its
ports, beside the locked one, for the two repairs that the lockstep
comparison names. It configures the block through the ring with the
start-up of the integration notes, polls mailbox busy before every command,
and ends each test with ``TOPBENCH PASS`` or ``TOPBENCH FAIL`` and a reason.
``tests/extra_bench/run_top_bench.py`` builds it with Verilator and runs
both tests, and fails on a missing tool, model or vector file, a crash, a
time-out, or a test without exactly one result line.

``stamp_race`` uses switch 9 alone (state 0x000200) and doubles the
conductance in its words 172 and 173. Before the sweep it takes three sets
of voltages at the ports: the state's miss, its hit after a rebuild from the
old words, and its hit after a rebuild with only word 172 changed, and it
checks that the three differ. Each of 40 trials starts with a flush and
sends the write of word 172 with its ``ring_update`` edge between 5.875
``clk`` cycles before and 3.875 after the edge that accepts a step on the
state, in quarter cycles, followed by the write of word 173. A later step on
the state must then miss (no rebuild) or hit with the old words' voltages. A
hit with any other voltages fails the test, and so does a sweep that does
not show both outcomes, since it would not have crossed the grant.

``reset_startup`` first runs the start-up with no reset in it and takes the
voltages of misses on 0x7FFFFF with three current vectors and of that
state's hit. Then, five times, it changes base word 0 and stamp word 136,
pulls ``rst_n`` low and runs the whole start-up on the ring while releasing
``rst_n`` 4, 100, 200, 330 or 1,500 ``ring_clk`` cycles after it fell. If
the final check reads clean flags, the voltages must equal those taken
first. Last, it sends three flushes around a core reset: one while ``rst_n``
is low and one at the second ``ring_clk`` edge after its release, which
must both be ignored with update dropped set and command dropped clear, and
one at the third edge, which must be taken and executed.

``make extra-bench-top`` runs both tests on the checkout's RTL and must
pass. ``make extra-bench-top-old`` runs them on release 1.2's RTL from
``tests/reference/rtl_1.2`` and passes only if both tests fail on the
design, not on the bench. ``make extra-bench-top-mutant`` applies
``tests/cases/topbench_mutants/core_reset_ring_released.patch``, the top's
survivor 97 of ``signoff``'s draw (the core reset synchronizer on
``ring_clk`` held released, so the mailbox never sees the core reset), and
passes only if ``reset_startup`` fails and ``stamp_race`` passes. It fails
on the update while ``rst_n`` is low (command dropped set, update dropped
clear) and on the one at the second edge (executed). All three are in CI
and take about 35 s each at four threads:

================  ==========================================  ===============================================
Test              Checkout's RTL                              Release 1.2's RTL
================  ==========================================  ===============================================
``stamp_race``    passes: 24 trials without a rebuild, 16     fails: 4 wrong hits, at offsets of -0.875 to
                  rebuilds from the old words                 -0.125 cycles, all with the voltages of word 172
                                                              new and word 173 old
``reset_startup`` passes: clean flags and the first voltages  fails at the releases after 330 and 1,500
                  at all five release points                  cycles, with clean flags and node 0 at
                                                              0x00087e where it must be 0x000cd3
================  ==========================================  ===============================================

The same counts came out at eight lanes, on copies of both RTLs, run by hand.
On the repaired RTL, step 1 of the start-up waits for the reset, so all five
release points fall inside it and differ only on 1.2's RTL. No run ended
with a dropped bit reported, so that branch of the check is not exercised.
Only the two changed words are known to be written again, because the
simulation's SRAM models keep their words through a core reset. Switch 23
is left out of the check state, since a rebuild with it faults. The
reference voltages come from the ports, not from the model, so a fault that
is the same with and without the overlapping reset would pass.

Not covered
===========

``ob_voltage`` and ``ob_hit`` are not checked while ``ob_valid`` is low, and
the scan ports are held inactive. The set's LRU bit after a discard cannot be
seen at the ports, because no rebuild can start before the flush and the flush
clears every LRU bit. The refill words of a discarded rebuild go to a slot
that no step reads, so they are not checked either. A fallback build command
during a faulted rebuild, and a flush in the cycle of the tag write that ends
a discarded rebuild, are not applied. The locked bench tests the partitions
only where they stand, so their pins see only what the top drives. ``part_tb``
adds request fields that change between starts and refill words two cycles
apart, but it applies no scan, and it holds the latency to 20 cycles only at
four lanes. It was not run at 2 or 8 lanes. A ring reset before the core's
first synchronizer stage has sampled a request loses the command without
setting command dropped, since neither side can know of it. The bench accepts
this for a reset 0.5 ns after the update.
