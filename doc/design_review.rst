=====================
Design review results
=====================

The plan was reviewed against the requirements before design work, in three
reviews: ordinary operation; limits, errors and mode changes; and the budgets.
Each finding came with a failing case. Five later cases (S1 to S5) were found
on a further reading of the plan and the requirements. The table keeps every
finding, the fix that went into the Atria-ICS specification and plan, and the
bench run or flow run that covers it. Bench runs are named by their plusargs,
as in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The partition port register takes the next solve's currents while the
       lanes still multiply the last three columns of the current solve, so
       every back-to-back solve is wrong.
     - serious
     - A 256-bit stream register in ``part_port``, loaded in the cycle before
       the first product. Only the streamed column crosses the partition
       channel.
     - ``test=back_to_back`` and ``test=workload``, every voltage checked
       bit for bit.
   * - R2
     - With eight lanes and two output-buffer entries, steps are accepted
       every 10 cycles instead of 8.
     - moderate, serious at eight lanes
     - Output-buffer depth from ``MAC_LANES``: 2 at two and four lanes, 3 at
       eight (``OUT_DEPTH`` in ``ics_pkg``).
     - Throughput goal on ``test=workload``, and the lane-count script that
       runs the workload at two and eight lanes.
   * - R3
     - After power-up, or a core reset in the middle of a fallback build,
       misses are solved from a random or half-written slot 0.
     - serious
     - Core-domain fallback-ready flag, cleared by core reset and by the start
       of a fallback build, set by its last word. ``me_ready`` is low while it
       is clear.
     - ``test=core_reset`` (reset in mid fallback build, then a step in the
       first cycle ``me_ready`` allows), and the four-state reset simulation.
   * - R4
     - A core reset between the core seeing a mailbox request and the ring
       seeing the acknowledge repeats the command or hangs the ring side. A
       ring reset inside the synchronizer window makes the core execute a
       write of zeros.
     - serious
     - Each side's handshake flip-flops are reset only by its own reset. After
       a core reset a stale request is acknowledged without effect and
       command dropped is set. Command and data flip-flops have no reset.
     - ``test=mailbox_reset``.
   * - R5
     - The output shift lived in the ring domain and fed the datapath
       unsynchronized, and status counts crossed as raw binary.
     - serious
     - The output shift is core-domain configuration, sent with each solve as
       ``sv_shift``. Counts cross as Gray codes through synchronizers.
     - ``signoff`` crossings at both levels, and ``test=update_traffic``.
   * - R6
     - Reset synchronizers stitched into a scan chain pulse the asynchronous
       resets during shift and clear the chains while they load.
     - serious
     - In scan mode each reset synchronizer passes its reset pin straight
       through.
     - The scan shift simulation through every chain.
   * - R7
     - The engine's validating tag write slips behind a lookup of the same
       state, which misses and starts a second rebuild, so the state ends up
       in both ways.
     - moderate
     - The compare stage takes a validating write that lands after its read
       into account, the engine starts nothing for its latest rebuild state,
       and validation points the LRU bit at the other way.
     - The lookup pipeline model (its variant without the latest-state rule fails), and ``test=validate_race``, which steps a probe onto the cycles either side of validation.
   * - S1
     - Under sustained traffic a fallback build waits for a moment with no
       solve in flight that never comes, and blocks every rebuild meanwhile.
     - serious
     - Once the command is pending and the engine is idle, ``me_ready`` is
       driven low first, the solves in flight drain, and then the build
       starts.
     - ``test=flush_stamps`` (fallback build under traffic) and the message model's liveness check.
   * - S2
     - A ring reset after the core executed a command, but before the ring
       withdrew its request, repeats the command, because the core's
       synchronizer still shows the request.
     - serious
     - The ring reset does not touch core-side flip-flops. The core sees the
       request fall and drops its acknowledge without executing again.
     - ``test=mailbox_reset`` (ring resets 0.5 ns, 1.2 and 1.8 clock cycles
       after an update).
   * - S3
     - A core reset during a stamp SRAM access can disturb a word, and the
       plan asked software to reload nothing.
     - moderate
     - The stamp SRAM is undefined after a core reset. Software reloads every
       base and stamp word before the fallback build.
     - Specification (Stamps-changed flag), and the recovery sequence in
       ``test=core_reset``.
   * - S4
     - A rebuild that starts in the middle of a stamp update caches the
       inverse of a matrix that never existed.
     - moderate
     - A stamps-changed flag, set by every stamp write and by core reset,
       cleared by the flush command. No miss rebuild starts while it is set.
     - ``test=flush_stamps``.
   * - S5
     - A ring update while the mailbox still holds a waiting command has no
       defined outcome and can lose a stamp write.
     - moderate
     - An update to a busy mailbox is ignored and sets update dropped.
       Mailbox busy is reported apart from engine busy, and software polls
       it.
     - ``test=flush_stamps``.

Release 1.2
-----------

Release 1.2 discards a miss rebuild that meets a pivot at or below zero, as
a metal-only ECO on the spare cells of release 1.1 (Atria-ICS specification
and plan, "Discarded rebuild" and "Metal-only changes"). A reading of the
change against the plan, before the ECO was made, found six cases (E1 to
E6). Each row gives the fix that went into the specification, the ECO or
the checks, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The nearest clock leaf of the spare flip-flop can be full (8 sinks,
       the kit's fanout limit), a gated branch (a pivot row's column gate or
       the lookup's raw-way gate) or ``ring_clk``. On a gated branch the
       flop misses the one-cycle fault pulse, and the bench's case 23
       validates its way as in 1.1.
     - serious
     - The ECO script joins the flop's clock to a leaf of ``clk`` that has
       only buffers above it, fewer than 8 sinks and an arrival inside the
       window of the other ``clk`` flip-flops, and its reset to a core reset
       net with room.
     - ``equiv`` and the gate-level bench on the ECO's configuration, the
       clock report with the used flop as a sink, and the clock report's
       bad input with the flop moved onto a gated branch.
   * - E2
     - On a machine that builds another base, the ECO and ``frozen`` pass
       against a base that no mask set has.
     - serious
     - The ECO starts only after ``make`` has compared the rebuilt base
       with the release's stage checksums, and fails at the first stage
       that differs unless that difference stands open in the pending list
       with its cause. Placement mirrors in a run of its own, which removes
       the one step whose result changed from run to run.
     - ``make base-check`` in ``make signoff`` and its bad inputs
       (``make base-check-bad``), and the run record "Release 1.1 rebuilt
       as the ECO's base".
   * - E3
     - Two states that both fault, stepped in turn, keep the engine
       rebuilding and discarding, so good states are rarely cached.
     - moderate
     - A discard sets the stamps-changed flag, so no rebuild starts until
       the flush command.
     - ``test=discard_pair``, and the protocol model's check that no
       rebuild starts between a discard and the flush command.
   * - E4
     - ``except`` entries for spares that no kept item reports as changed
       fail the check, and without ``layers`` the supply grid is not held.
     - moderate
     - The ECO's configuration keeps ``clock_tree``, lists TopMetal1,
       TopVia1, TopMetal2 and TopVia2 under ``layers``, and excepts only the
       used flop, with its reason.
     - ``frozen`` on the ECO's configuration.
   * - E5
     - The project's spare check fails on every used spare, and the clock
       report leaves out ``spare_*/CLK``, so the new sink goes unmeasured.
     - moderate
     - A list of used spares in eco/, which the floorplan check, the clock
       report and the scan simulation read.
     - The three checks on the ECO'd top, and ``make used-spares-bad``.
   * - E6
     - Pivot fault now has two causes, a faulted fallback build and a
       discarded rebuild.
     - minor
     - Software clears status before the fallback build and reads pivot
       fault once fallback ready is set and before the first step
       (integration notes, "Software start-up").
     - ``test=discard_fallback``.

Release 2.0 is the same block closed at 125 MHz, laid out afresh with 1.2's
discarded rebuild as ordinary logic (Atria-ICS specification and plan,
"The 125 MHz grade"). A reading of the grade's plan found five cases (G1 to
G5).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Nothing compares 2.0 with 1.2 cycle for cycle. ``equiv`` and ``rtl``
       compare the layout with 2.0's own RTL, and the bench accepts a hit
       or a miss while a rebuild runs, so a register behind the returns
       (latency 28) or one more stage in the engine passes the bench,
       ``equiv`` and the latency limit.
     - serious
     - Release 1.2's RTL is kept as a reference and run in lockstep with
       2.0's on the same stimulus, every output port compared in every
       cycle in ``func``. A goal that the latency stays 27 cycles stands in
       the grade's limits.
     - ``make lockstep`` in CI and its failing case (``make
       lockstep-bad``), and ``goals`` in the run of record.
   * - G2
     - The period moved only in the SDC. The bench and the ``power`` check
       take ``clk`` from the design files, and synthesis mapped for
       8,695 ps.
     - moderate
     - The design files, synthesis's delay target and both SDCs are at
       8.000 ns, and the grade's limits hold the period to 8.000 ns.
     - ``power``, ``goals`` and ``lock`` in the run of record.
   * - G3
     - The partition's mutant draw catches one more than its bar, with
       survivors in the logic that the bank-read and port classes would
       restructure, and the bench is locked.
     - moderate
     - A survivor's better test is written as an extra bench beside the
       locked one, and the shortfall, if any, stands in the pending list
       until the test is taken into the lock.
     - ``mutants`` on the 2.0 RTL, and the extra bench in tests/.
   * - G4
     - The small SRAMs' read times were quoted from the first row of their
       tables, and the stamp read passes a hold mux before its register.
     - minor
     - The plan gives the whole tables (1.89 ns or more left at 8.000 ns).
     - The trial at 8.000 ns (no SRAM read among the failing classes) and
       the run of record.
   * - G5
     - Useful skew on a bank's data register only moves the deficit into
       the lanes, whose product tree is the partition's worst class.
     - minor
     - Banks and their data registers stay balanced, and any useful skew
       goes to the lanes' product registers.
     - The clock report and the partition's timing in the run of record.
