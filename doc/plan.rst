=====================================
Atria-ICS specification and plan
=====================================

Atria-ICS solves the node equations of a switched power converter once per
simulation step of a hardware-in-the-loop simulator. Every step the model
engine sends a 24-bit switch state and sixteen 16-bit node injection currents.
The block looks the switch state up in a cache of inverse conductance matrices
and returns sixteen 24-bit node voltages, the product of the cached inverse and
the current vector. On a miss the step is solved with the fixed-conductance
fallback inverse in slot 0, and a Gauss-Jordan engine rebuilds the missing
inverse in the background so that later steps in the same state hit.

The design has two levels. The top, ``atria_ics``, holds the input register,
the lookup, the Gauss-Jordan engine, the result collection and the ring master.
Four identical hardened partitions, ``solve_part`` (instances ``u_part0`` to
``u_part3``), each hold four rows of every cached inverse and the
multiply-accumulate lanes that use them. Partition ``u_partN`` computes node
voltages 4N to 4N+3. The port tables, ring registers and the outcome of
requests that meet on one resource are in the Atria-ICS interface
specification.

The core clock ``clk`` runs at up to 115 MHz (8.695 ns), the specification's
longest period. Release 2.0 adds a grade at 125 MHz (8.000 ns), with the same
behaviour at every port (see "The 125 MHz grade"). The ring clock ``ring_clk``
runs at up to 25 MHz and is asynchronous to ``clk``. ``ring_clk`` may stop
between edges, and a capture shows the core's status as sampled two
``ring_clk`` edges earlier.

Normal operation
================

Step acceptance
---------------

A step is accepted at a rising edge of ``clk`` at which ``me_valid`` and
``me_ready`` are both high. The input register captures ``me_state`` and
``me_current`` at that edge, together with the output shift in effect at
that edge. Node current j is ``me_current[16j+15:16j]``.

Lookup
------

The state S is hashed to a 6-bit set index by folding its four 6-bit groups
with XOR::

    set = S[5:0] ^ S[11:6] ^ S[17:12] ^ S[23:18]

The tag store is one 64-word by 64-bit SRAM, one word per set. Way w of a set
occupies bits ``32w+31`` to ``32w`` of its word.

============  ===========================================
Bits of way   Meaning
============  ===========================================
31            valid
30 to 24      zero
23 to 0       switch state held in this way
============  ===========================================

The full state is stored, so a hit never aliases. Slots are bound to ways,
slot = 2 x set + way, which gives slots 0 to 127. Slot 0 holds the fallback
inverse, so set 0 has only way 1 and way 0 of set 0 is never compared.

Way w of the set hits when it is valid and its state equals S. At most one way
can hit, because the protocol below never holds one state in both ways. The
lookup result is then:

==========  =============  ========  ==============================
Outcome     Slot           ob_hit    LRU bit of the set afterwards
==========  =============  ========  ==============================
hit way w   2 x set + w    1         1 - w (the other way is next)
miss        0              0         unchanged
==========  =============  ========  ==============================

One LRU bit per set is kept in flip-flops. It names the way to replace next.
Core reset and flush clear every LRU bit to 0.

Solve
-----

The slot, the current vector and the output shift are broadcast to all four
partitions. Bank r of partition N holds row 4N+r of every slot in four 64-bit
words, at address 4 x slot + w. Word w holds the coefficients of columns 4w to
4w+3, column 4w+c in bits ``16c+15`` to ``16c``.

Each partition streams its four rows through ``MAC_LANES`` lanes. A solve
occupies the lanes for ``SOLVE_CYCLES`` = 64 / ``MAC_LANES`` cycles, which is
the initiation interval.

==========  =========================================================
MAC_LANES   Lane schedule in solve cycle t
==========  =========================================================
2           lane l works on row l + 2 x (t mod 2), column t / 2
4           lane l works on row l, column t
8           lane l works on row l mod 4, column 2t + l / 4; the two
            partial sums of a row are added at the end
==========  =========================================================

The currents stream from a 256-bit stream register in ``part_port``, loaded in
the cycle before the first product of each solve, so that the port register
can take the next vector while the lanes still use the last one. A bank is
read at most every other cycle, so a refill write always finds a free bank
cycle within two cycles and never stalls a solve.

Result
------

Each partition rounds each sum with the output shift that came with the solve
and saturates it to 24 bits. The top collects the four 96-bit returns into an
output buffer and presents 384 bits on ``ob_voltage`` with ``ob_hit``. Node
voltage i is ``ob_voltage[24i+23:24i]``. Results leave in the order in which
steps were accepted. ``ob_valid``, ``ob_voltage`` and ``ob_hit`` hold while
``ob_valid`` is high and ``ob_ready`` is low, and an entry leaves at the edge
at which both are high.

Credits
-------

Input is paced by credits, and no stall signal is sent to the partitions, so
the partition pipeline always runs at fixed latency. ``me_ready`` is high at
an edge only when all of these hold:

* the core is out of reset and no flush is running,
* the fallback-ready flag is set and no fallback build holds the input,
* no step was accepted in the last ``SOLVE_CYCLES`` - 1 cycles,
* the solves in flight plus the occupied output-buffer entries are fewer than
  ``OUT_DEPTH``.

Misses are taken at the same rate as hits, and with ``ob_ready`` low exactly
``OUT_DEPTH`` steps are taken.

Every solve in flight owns a buffer entry, so the depth is the round trip over
the interval, rounded up. The round trip runs from acceptance to the edge at
which the credit is back.

==========  ===============  ==================  ==========
MAC_LANES   Interval         Latency (planned)   OUT_DEPTH
==========  ===============  ==================  ==========
2           32               43                  2
4           16               27                  2
8           8                20                  3
==========  ===============  ==================  ==========

Latency is counted from the accepting edge to the first edge at which
``ob_valid`` is seen high for that step, with ``ob_ready`` high and no
refill or rebuild traffic. The requirement is at most 14 + 64 / ``MAC_LANES``
cycles (30 at four lanes). Sustained throughput on hits, with ``me_valid`` and
``ob_ready`` held high, is one step every ``SOLVE_CYCLES`` cycles.

Latency plan at four lanes
--------------------------

=======  ==============================================  ==========
Cycle    Stage                                           Level
=======  ==============================================  ==========
0        input register captures the step                top
1        hash, tag SRAM address                          top
2        tag read (5.2 ns at slow), raw ways registered  top
3        compare, slot select, LRU, broadcast register   top
4        partition port register                         partition
5        bank address and read                           partition
6        bank data registered, stream register loaded    partition
7-23     16 products into a two-stage multiply-add       partition
24       round, saturate, result register                partition
25       return register                                 top
26       output buffer, ``ob_valid`` high                top
=======  ==============================================  ==========

That is 27 edges against the limit of 30, so three cycles remain for long
wires found by the floorplan. Every SRAM read goes straight into a register,
since no SRAM here reads in less than 5 ns at the slow corner.

Numeric formats
===============

Every value is two's complement. ``sat_n(x)`` clips x to the range of an n-bit
signed number. ``>>>`` is an arithmetic shift right, which rounds toward
minus infinity.

=======================  ======  ========  ==========================
Quantity                 Bits    Format    Range
=======================  ======  ========  ==========================
node current             16      integer   -32768 to 32767
coefficient              16      Q4.12     -8 to 8 - 2^-12
accumulator              36      Q24.12    exact, cannot overflow
node voltage             24      integer   after the output shift
Gauss-Jordan value       24      Q8.16     -128 to 128 - 2^-16
base and stamp value     24      Q8.16     as above
output shift             5       unsigned  0 to 31
=======================  ======  ========  ==========================

Solve arithmetic
----------------

For node i with coefficients c(i, j) and currents x(j)::

    acc(i) = sum over j = 0..15 of c(i, j) * x(j)            (exact, 36 bits)
    v(i)   = sat_24((acc(i) + round) >>> shift)
    round  = 2^(shift - 1) if shift > 0, else 0

For example, with shift 12 the voltage is the product in the units of the
current times ohms, rounded half up. A result that saturates increments the
partition's saturation counter (one count per solve in which any of the
partition's four results saturated).

Matrix build
------------

The stamp SRAM (256 words of 32 bits) holds the base upper triangle and the
switch stamps. Bits 23 to 0 of a base word hold a Q8.16 value, and bits 31 to
24 are ignored.

==================  ===========================================
Address             Content
==================  ===========================================
0 to 135            base entry G(i, j), i <= j, at
                    16i - i(i-1)/2 + (j - i)
136 + 4k + m        stamp word m (0 to 3) of switch k (0 to 23)
232 to 255          unused
==================  ===========================================

A stamp word holds node a in bits 31 to 28, node b in bits 27 to 24 and a
conductance g (Q8.16) in bits 23 to 0. The engine builds G as follows:

1. G(i, j) = G(j, i) = base entry (i, j) for every i <= j.
2. For k = 0 to 23 with state bit k set, and for m = 0 to 3, the stamp word
   is applied in this order: G(a, a) = sat_24(G(a, a) + g); if a differs
   from b, G(b, b) = sat_24(G(b, b) + g), G(a, b) = sat_24(G(a, b) - g) and
   G(b, a) = sat_24(G(b, a) - g). A word with a equal to b stamps a
   conductance from node a to ground. A zero word changes nothing.

The fallback inverse is built the same way from the base alone (state 0).

Inversion
---------

G is inverted in place by Gauss-Jordan elimination without pivoting, which is
safe because the nodal matrix is diagonally dominant. With
``mul(a, b) = (a * b + 2^15) >>> 16`` (a Q8.16 product rounded half up), for
k = 0 to 15:

1. P = G(k, k). If P <= 512 (that is, at most 2^-7), R = 2^23 - 1.
   Otherwise R = min(floor(2^32 / P), 2^23 - 1). When P <= 0 the sticky
   pivot-fault flag is set, the elimination goes on, and a miss rebuild is
   then discarded (see Discarded rebuild).
2. G(k, k) = R, and G(k, j) = sat_24(mul(G(k, j), R)) for every j other
   than k.
3. For every row i other than k: F = G(i, k) as it was before this step,
   G(i, k) = sat_24(-mul(F, R)), and G(i, j) = sat_24(G(i, j) - mul(F, G(k, j)))
   for every j other than k, using row k as scaled in step 2.

Conversion
----------

Each entry x of the inverse becomes the coefficient
``sat_16((x + 8) >>> 4)``, from Q8.16 to Q4.12. Row i of the inverse is
written to partition i / 4, bank i mod 4, addresses 4 x slot to 4 x slot + 3.

Software scales its conductances (the unit of one Q8.16 step) so that every
entry of G and of its inverse fits, and chooses the output shift so that the
voltages fit in 24 bits.

Inverse rebuild and the cache protocol
======================================

The Gauss-Jordan engine (``gj_engine``) starts a rebuild of S on a miss on S
only when all of these hold: the engine is idle, no flush or fallback build is
pending or running, the stamps-changed flag is clear, no ring stamp write is
granted in the same cycle, and S differs from the state of the engine's latest
rebuild. The latest rebuild state is forgotten at a flush and at core reset.
A fallback build leaves it unchanged. A miss that starts nothing is still
solved from slot 0.

A rebuild runs in this order, and the order is what keeps a hit from ever
reading a half-written slot.

1. Latch S, pick the victim way (the set's LRU bit, or way 1 in set 0) and so
   the slot.
2. Write the victim way invalid, using the tag SRAM bit mask so that the other
   way is untouched. Lookups have priority on the tag port, and the engine
   waits for a free cycle.
3. Start a guard of 64 cycles. No refill write to the slot may come earlier.
   The guard covers the longest time from a tag read to the last bank read of
   that solve, about 27 cycles at two lanes, the slowest case.
4. Build G in the work SRAM (two-port, 256 x 32, entry (i, j) at address
   16i + j), then invert it in place. The engine has one 24 x 24
   multiply-subtract per cycle and a sequential reciprocal unit, about 5,000
   cycles in all.
5. Convert each entry to a coefficient and send 64 refill words, 16 to each
   partition, at most one word every two cycles to any one partition.
6. When every refill word has been written into its bank in every
   partition, write the way valid with tag S and point the set's LRU bit at
   the other way. The rebuild counter increments. The engine is idle from
   the edge of this tag write, and of a discarding one.

The compare stage also takes an engine tag write to the same set into
account when that write lands after the lookup's tag read and no later than
the edge that loads its raw ways. The written way replaces the one read, so
such a lookup sees the new way. A validating write one edge later is not
seen, and the lookup misses. It starts nothing, because S equals the engine's
latest rebuild state. Both rules are needed: the bypass alone only turns a
miss into a hit, and no state is ever held in both ways of a set only because
of the latest-state rule. When a hit and a validation change the LRU bit of
one set at the same edge, the validation wins, so a freshly built way is not
the next victim.

The guard runs after every invalidating write, even when the way was already
invalid. At the planned timing it never holds a refill back, since the
invalidating write lands before any later step's tag read and every earlier
solve has made its last bank read by then. It is kept so that a shorter build
stays safe.

A lookup that read the old tag of the victim way before step 2 hits the old
inverse, which is intact until the guard has run out. Every rebuild, from the
miss to the first step that can hit, takes at least 3,000 and at most 8,000
cycles when no flush, fallback build or stamp write intervenes. The rebuild
count in the ring status counts validated miss rebuilds, not fallback builds.

Discarded rebuild
-----------------

A miss rebuild during which the reciprocal unit meets a pivot at or below
zero is discarded. Its inverse is wrong, and an inverse in the cache is
served on every hit until a flush, so it must never become reachable. The
engine notes the fault in a flag of its own and otherwise runs the rebuild
as usual, so the inversion runs to its end and the 64 refill words land in
the slot. At step 6 the engine writes the way invalid again instead of
valid. The way has been invalid since step 2, so no step can hit the slot.
The rebuild counter does not count the discard, and the set's LRU bit is not
written. The next rebuild can start only after the flush command, which
clears every tag and LRU bit, so the discarded way leaves no trace.

The discard also sets the stamps-changed flag. A diagonally dominant matrix
has no pivot at or below zero, so the words in the stamp SRAM are wrong, and
no rebuild starts until software has corrected them and sent the flush
command. Steps continue meanwhile. Hits on valid ways are served as before,
and every other step is solved from slot 0.

The sticky pivot-fault flag is set as for any non-positive pivot. The
engine's own fault flag is cleared by the invalidating write at step 2 and
by core reset, so a fault never carries over to the next rebuild. A flush
that cancels a faulted rebuild works as for any other rebuild, and a ring
reset changes none of this. A fallback build that meets a non-positive pivot
completes as usual and sets fallback ready, so software must read pivot
fault before the first step (see Stamps-changed flag).

In release 1.1 a faulted rebuild validated its way like any other, so its
inverse was served on every later hit on that state until a flush.

Flush
-----

A flush (ring command, and always after a core reset) writes every tag word
invalid, clears every LRU bit and the engine's latest rebuild state, and
cancels a miss rebuild in progress, which then never validates its tag (a
validating write still waiting for the tag port is withdrawn). A cancelled
rebuild stops when the flush starts, so the first miss after the flush can
start the next one. It starts once
the lookup pipeline and the miss pulse are empty, and holds ``me_ready`` low
while it runs: 64 tag writes, and at most 80 cycles in all when it starts
idle. A flush command during a flush
restarts it at set 0. A flush command also clears the stamps-changed flag. The
flush after a core reset does not.

Fallback build
--------------

A fallback build writes slot 0 from the base matrix alone. The command is held
pending while the engine finishes a miss rebuild, and no new rebuild starts
while it is pending. Once the engine is idle, ``me_ready`` is driven low, the
solves in flight drain (the last one has returned its result to the top), and
the build starts. The core-domain fallback-ready flag is cleared by a core
reset and by the start of a fallback build, and set once every refill word of
slot 0 has been written in every partition. ``me_ready`` stays low while the flag is clear, so
a step is never solved from a random or half-written slot 0. A fallback build
completes in bounded time under any legal traffic, because the input stops
first: at most 16,000 cycles from the command, which covers a miss rebuild
that was running when it came. A flush does not cancel a fallback build. A fallback build command
while one is pending has no further effect, and one while a build runs makes
a second build follow it, so a base matrix changed in the meantime always
reaches slot 0. Between two such builds ``me_ready`` may rise for a cycle,
and a step taken then is solved from the first build's inverse.

Stamps-changed flag
-------------------

The core-domain stamps-changed flag is set by core reset, by every stamp
write and by a discarded rebuild, and cleared by the flush command. Stamp
writes wait while the engine reads the stamp SRAM, in a miss rebuild or a
fallback build. While the flag is set no miss rebuild starts, and none starts
in the cycle in which a stamp write is granted, so no inverse is built from a
half-updated matrix. Misses are then solved from slot 0. In
release 1.1 no rebuild was discarded, so only core reset and stamp writes
set the flag.

After a core reset the stamp SRAM contents are undefined, because a reset
that lands during an SRAM access can disturb a word. Software must therefore,
after every core reset:

1. wait for the post-reset flush to end (ring status),
2. write every base word and every stamp word that it uses (unused stamp words
   as zero),
3. issue a flush, which clears the stamps-changed flag,
4. clear status, issue a fallback build and wait for fallback-ready,
5. read pivot fault before the first step. If it is set, the fallback
   inverse in slot 0 met a non-positive pivot, and software corrects the
   base words and repeats from step 3.

Clearing status first means that pivot fault, read at step 5, belongs to
the fallback build alone. A pivot fault that appears later, with stamps
changed set, comes from a discarded rebuild. Software then corrects the
stamps, flushes and clears status, and rebuilds resume.

To change stamps while steps continue, software writes the words and then
flushes. Rebuilds are held off from the first write to the flush.

Ring
====

A daisy-chained shift ring on ``ring_clk`` passes through the top's segment
(64 bits) and then ``u_part0`` to ``u_part3`` (16 bits each). At a rising
edge of ``ring_clk``:

* with ``ring_capture`` high, every segment loads its status,
* else with ``ring_update`` high, every segment applies its contents and
  keeps them,
* else every segment shifts by one bit toward ``ring_out``.

Within a segment, bits enter at the most significant end and leave from bit 0.
The ring order is ``ring_in``, top, ``u_part0``, ``u_part1``, ``u_part2``,
``u_part3``, ``ring_out``. A command for the top segment needs only its upper
43 bits, so software shifts 43 bits (command last) and then pulses
``ring_update``. Reading status takes a capture and 128 shifts, and the first
bit out is bit 0 of ``u_part3``.

Configuration registers (the output shift) live in the core domain, so a ring
reset alone never changes them, and nothing on ``ring_clk`` reaches the
datapath directly.

Mailbox
-------

The top segment is a mailbox for commands. On ``ring_update`` the ring side
takes the command, address and data into holding flip-flops that have no reset
and raises its request, but only if the mailbox is free (request low and the
synchronized acknowledge low), the ring side is not within three cycles of
its own reset, and the core is out of reset. An update while the mailbox is
occupied is ignored: the held command is unchanged and the sticky
update-dropped bit is set. A command code of 0 is not a command and is
ignored without effect.

The core side synchronizes the request with two flip-flops. When it sees the
request high and its acknowledge low, it executes the command once (a stamp
write waits while the engine reads the stamp SRAM, a fallback build is taken
as pending) and raises its acknowledge. The ring side then drops its request,
the core drops its acknowledge, and the mailbox is free again once the ring
side sees the acknowledge low. Status reports mailbox busy (request or
synchronized acknowledge high, a ring side within three cycles of its reset,
or a core in reset) separately from engine busy, and software must poll it
before the next command.

Resets and the mailbox
----------------------

Each side's handshake flip-flops are reset only by that side's own reset and
change only on that side's clock.

* A ring reset clears the request. The core sees the request fall two or three
  cycles later. A command that the core had seen but not yet executed is then
  cancelled and the command-dropped bit is set. A command whose request the
  core had not yet seen is lost with no trace, which software knows from the
  ring reset itself. A command that the core had executed is completed
  normally: its acknowledge falls, and it is never repeated. After its reset,
  the ring side waits three cycles before it accepts an update, so that its
  synchronized acknowledge is true.
* A core reset clears the acknowledge. The ring side sees the core in reset
  through a synchronizer of the ``rst_n`` pin on ``ring_clk``, which is
  asserted with the pin and released at the second rising edge of
  ``ring_clk`` after the pin rises. Until then mailbox busy reads 1 and an
  update is ignored like one to a busy mailbox, so update dropped is set
  unless the command code is 0. An update at the third edge or later is
  taken normally. While the core is in reset, captures read flush running and
  stamps changed as 1 and the core's other status bits as 0, which are the
  values that the core starts from. After the reset the core waits three
  cycles for its synchronized request to settle. A request that is still high
  then was raised before the reset, so the core acknowledges it without
  executing it and sets the command-dropped bit, even if the command had
  executed before the reset. The ring side then completes
  the handshake normally. A command is therefore never repeated and never
  invented, and neither side hangs.

Both dropped bits are sticky and cleared by the clear-status command, and
update dropped also by a ring reset. Every command is also idempotent, so
software can reissue a dropped one.

Leaving a ring reset takes a fixed number of ``ring_clk`` edges. We number
the rising edges at which ``ring_rst_n`` is high from 1, starting after its
last low. The ring reset synchronizer releases the ring side at edge 2, so at
edges 1 and 2 every segment and the mailbox are still in reset, and
``ring_in``, ``ring_capture`` and ``ring_update`` have no effect. From edge 3
on the segments capture, update and shift as usual. A capture at edge 3 or 4
reads 0 for every count and every status bit that crosses from the core.
From edge 5 on it reads the core's status. Edges 3, 4 and 5 are the
mailbox's three settle cycles. In them mailbox busy reads 1 and an update is
ignored like one to a busy mailbox, so update dropped is set unless the
command code is 0. An update at edge 6 or later is taken normally. For
example, with ``ring_in`` held high at edges 1 to 4 and no capture or update,
exactly two ones enter the top segment, at edges 3 and 4.

Status crossings
----------------

Hit, miss and rebuild counts (16 bits each, wrapping) and each partition's
saturation count cross into the ring domain as Gray-coded values through
two-flop synchronizers. Each count changes at most once in eight ``clk``
cycles, so a sample is always the old or the new value. Single status bits
cross through two-flop synchronizers. A core reset takes every count to zero
at once, which can change several bits together, so a capture within two
``ring_clk`` cycles of a core reset may read any count, and each status bit
its value from before the reset.

Resets
======

Both resets are asserted asynchronously and released through one
synchronizer per clock domain at the top. The partitions take the released
resets as timed inputs, so all levels leave reset on the same edge. In scan
mode each reset synchronizer passes its reset pin straight through, so
shifting never pulses a reset, and the tester holds the resets inactive.

========================  ===================================================
Reset                     Effect
========================  ===================================================
core (``rst_n``) alone    Every core-domain register is cleared: steps in
                          flight and buffered results are lost, ``ob_valid``
                          and ``me_ready`` go low, the output shift returns to
                          0, fallback-ready is cleared, stamps-changed is set,
                          counters return to 0. The post-reset flush runs.
                          The stamp SRAM and bank contents are undefined. The
                          ring keeps shifting, and a pending mailbox command
                          is acknowledged without effect. While ``rst_n`` is
                          low and at the first two ``ring_clk`` edges after
                          its release, mailbox busy reads 1 and an update is
                          ignored and sets update dropped. Status reads flush
                          running and stamps changed as 1 while ``rst_n`` is
                          low.
ring (``ring_rst_n``)     Every ring segment, the request, update dropped and
alone                     the ring-side synchronizers are cleared.
                          Configuration, traffic, the cache and the
                          core-domain status are unchanged (read as 0 by
                          captures at edges 3 and 4). A command not yet
                          executed is cancelled.
========================  ===================================================

No port accepts a transfer while the logic behind it is in reset:
``me_ready`` is low during a core reset and until the flush after it has ended
and the fallback is ready, and ``ring_update`` is ignored during a ring reset
and at the first five rising edges of ``ring_clk`` after it, and during a
core reset and at the first two rising edges of ``ring_clk`` after it (see
Resets and the mailbox).

Clocks, scan and modes
======================

============  =============================================  ============
Mode          Clocks                                         scan_en,
                                                             scan_mode
============  =============================================  ============
``func``      ``clk`` 115 or 125 MHz, ``ring_clk`` 25 MHz    0, 0
``shift``     both at 25 MHz                                 1, 1
============  =============================================  ============

Every level has mux-D scan. Chains hold one clock each and are stitched by
placement. At a partition chain 0 holds the ``clk`` flip-flops and chain 1 the
``ring_clk`` flip-flops. At the top, chains 0 and 1 hold the top's ``clk``
flip-flops, chains 2 to 5 pass to chain 0 of ``u_part0`` to ``u_part3``, and
chain 6 runs through chain 1 of ``u_part0`` to ``u_part3`` in turn and then
the top's ``ring_clk`` flip-flops. The RTL joins the partitions' chains port
to port; the flow stitches the top's own flip-flops by placement, so that
each chain ends on the flip-flop nearest its ``scan_out``. Clock gates use the kit's gate with a test enable, driven by
``scan_en``. A chain never ends on a synchronizer's first stage.

``clk`` enters at the middle of the south edge and climbs the channel between
``u_part2`` and ``u_part3`` to the middle of the band. The four partition
clock pins lie symmetric about the die's centre, so they get a branch of their
own: a root buffer at the centre of the four pins, fed from the ``clk`` pin,
and a driver beside each pin on wires of equal length. The top's tree drives
the top's own flip-flops and three SRAMs and is balanced against the
partitions' internal latency. Insertion is at most 5.1 ns from the ``clk``
pin to every flip-flop and SRAM, and skew is within 0.8 ns over all 19 SRAM
clock pins and all flip-flops of both levels.

The split of insertion between the levels comes from the routed design. The
first plan allowed 3.0 ns to a partition clock pin and 1.8 ns inside a
partition, with the pins on the top's tree. The branch brings the pins to
0.79 ns at the slow corner, within 5 ps of each other, and flat timing reads
up to 1.85 ns inside a partition, where the partition's own view gives
1.71 ns with an ideal edge at its pin (run record "Partition clock branch").
We therefore budget 1.2 ns to a partition clock pin, which leaves room for
the ECO's clock trim, and 2.0 ns inside a partition. Together they leave
1.9 ns of the 5.1 ns cap.

Floorplan
=========

The die is a 1.6:1 rectangle, fixed at RTL freeze. The four partitions sit in
a 2 x 2 array around a horizontal band through the middle of the die that
holds the top's logic and its three SRAMs. The band runs from the west edge,
where the model engine's pins are, to the east edge, where the output pins
are, so the data flows west to east along it. Partitions face the band with
their pin edge: ``u_part0`` north-west in R0, ``u_part1`` north-east in MY,
``u_part2`` south-west in MX and ``u_part3`` south-east in R180. All partition
pins lie in the half of that edge nearer the die's vertical centre line, so
one pin assignment serves all four placements. The channels between the two
north partitions and between the two south partitions are plain channels of at
most 100 um.

Inside a partition, the two banks of the far row sit flush with the far edge
in R0 and the two banks of the near row in MX, so all four pin edges face a
central lane band. A strip between the near row and the pin edge holds the
port registers and the current stream register, and a channel between the two
near-row banks carries the streamed column, the refill words and the results
between that strip and the lanes (about 200 wires). The 256-bit vector never
crosses that channel. Over SRAMs only Metal5 is free, and Metal5 runs
horizontally, so every vertical route uses a channel.

Routing uses Metal1 to Metal5 at both levels. A partition's grid is Metal5
straps, which also reach the SRAMs' Metal4 supply pins, and TopMetal1 straps,
which are its supply pins. The top's grid is TopMetal1 in the band and
channels and TopMetal2 over the whole die. The top's SRAMs get a Metal5 macro
grid. Static IR drop is 3% a rail over both levels, shared as 1.5% at the top
and 1.5% in a partition. The chip's grid joins the top's TopMetal2 straps
only at the west and east edges, so the straps reach the die edge and the
top's supply pins are their ends alone. The top's drop is then computed from
those ends, over the straps' own resistance. A partition is fed from the
top's straps, which cross its TopMetal1 pins every 75.6 um.

Antenna protection
------------------

The kit's antenna deck takes a driver or diode as protection only where the
gate's net joins it on the layer being etched or below, which is stricter
than the tools' own check. Three kinds of net need a diode of their own:

- A partition input. The top's wires reach it on the pin's layer (Metal2 or
  Metal4) or above, so neither the top's driver nor a diode in the top
  protects the first gate inside. Each input, the clocks included, gets an
  ``sg13g2_antennanp`` inside the partition whose site the floorplan
  reserves: fixed in the first row straight above the pin, with its A pin
  under the pin's track, so that the router's way from the pin to the gates
  passes over it and joins it on the pin's layer. The route stage joins it
  to the input's net once the repairs have run. A diode legalized after the
  repairs stood up to 13 um aside and was joined through Metal3, which left
  the first gate unprotected.
- A gate at the top that a partition drives, for the same reason seen from
  the other side. The top's route stage puts a diode beside each.
- An SRAM input whose driver stands more than 100 um away. A long Metal2
  run to the SRAM pin, with the driver and the diode joined through Metal3,
  passes the tools' own check, which counts a diode wherever it joins, and
  breaks the rule in the GDS. The diode is fixed with its A pin under the
  SRAM pin's track, in the first row beyond the halo on the pin's side.

The partition's abstract states, for each pin, the gate area and the
diffusion area behind it (``flow/lef_antenna.py``), so that the top's
antenna repair and sign-off see the partition's diodes and drivers. The
stricter reading of the deck (``make antenna-strict``) lists every gate
over a ratio of 200 in both levels' GDS and fails beyond 220, the most
that may stand. ``make diode-joins`` holds the routed partition to what its
abstract states: from each input pin's layer upward, no gate behind the pin
is reached without the pin's diode.

First sizes
-----------

=========================================  ================================
Item                                       Estimate
=========================================  ================================
Partition SRAM area                        4 x 150,102 = 600,410 um2
Partition cells (after scan and tree)      about 0.22 mm2
Partition core at 54%                      about 1.52 mm2, 1,680 x 905 um
Top SRAM area                              196,244 um2
Die                                        about 3,500 x 2,190 um, band
                                           about 330 um high
=========================================  ================================

Partition utilization is placed standard cells (fill and decap excluded) plus
SRAMs over the partition core, measured on the routed partition, and must read
54% within one point. The outline and the die were recomputed from the first
full pass and are fixed (see "Outline at RTL freeze" below).

First synthesis and the lane count
----------------------------------

The first synthesis of the full RTL (Yosys with the flow's delay-mapped ABC
script, slow corner, before scan and clock tree) gave these counts of logic
cells, buffers and ties aside. The figures and the command are in the run
record on the first synthesis.

==============================  ===========  ==========  =====
Level                           Logic cells  Flip-flops  SRAMs
==============================  ===========  ==========  =====
``solve_part``, 4 lanes         14,310       1,489       4
``solve_part``, 8 lanes         26,923       2,037       4
``atria_ics`` (partitions out)  14,093       3,261       3
==============================  ===========  ==========  =====

Four lanes come nearest to the planned 15,000 cells a partition, so
``MAC_LANES`` stays at 4. Unique logic is then about 28,400 cells. The four
lanes take 10,544 of the partition's cells, and the Gauss-Jordan engine 9,244
of the top's.

Outline at RTL freeze
---------------------

The partition's last routed run on the earlier outline (partition die
1,689.12 x 933.66 um, column channel 100 um) held 259,394 um2 of standard
cells, fill excluded, beside its 600,410 um2 of SRAMs, and read 56.6%. The
first top-level routing showed that the band needs 120 rows (453.6 um)
instead of 88, since the engine's two SRAMs leave too little of its height at
the east end.

With the band at 453.6 um and the partitions stacked around it, the die
reaches 1.6:1 only if the partitions are wider, and the one free width in a
partition is the column channel between its banks. That channel is also
where the partition's timing and electrical misses lay in its first runs,
since about 270 nets pass it on Metal2 and Metal4 alone. The column channel
therefore goes to 195 um, and the core height follows from the measured cell
area at 54%:

=====================================  =====================================
Quantity                               Value
=====================================  =====================================
Cells and SRAMs                        259,394 + 600,410 = 859,804 um2
Core area at 54%                       859,804 / 0.54 = 1,592,230 um2
Partition core width                   2 x 784.48 + 195, on the site grid:
                                       1,764.00 um
Partition core height                  1,592,230 / 1,764.00 = 902.63 um,
                                       rounded up to 239 rows: 903.42 um
Partition die (margins 10.08, 11.34)   1,784.16 x 926.10 um
Partition utilization at the outline   859,804 / 1,593,633 = 54.0%
Die width                              2 x 1,784.16 + 99.84 = 3,668.16 um
Die height                             2 x 926.10 + 453.6 = 2,305.80 um
Aspect ratio                           1.591:1
Die area                               8.458 mm2
=====================================  =====================================

The floorplan scripts take this outline from their settings: the partition's
cell area of 259,400 um2, 54% and the 195 um channel, and the top's band of
120 rows and its 99.84 um channels. The die is the top floorplan's sum of
two partition outlines and the channel across, and of two partitions and
the band upright.

Spare cells
-----------

Spare cells let a late fix be made in the metal layers alone. They are not in
the RTL. The place stage adds them right after global placement
(``flow/spares.tcl``), in islands beside the logic that each would serve. An
island is put at the centroid of its logic's cells, or at the nearest spot
clear of macros, halos and blockages, and detailed placement then legalizes
it with the rest.

Every island is built from groups of 12 cells, which is enough for a small
fix such as a gated enable, a changed select or one more register:

==================  =====  ======
Cell                Count  Inputs
==================  =====  ======
``sg13g2_nand2_1``  2      4
``sg13g2_nor2_1``   2      4
``sg13g2_inv_1``    2      2
``sg13g2_buf_1``    1      1
``sg13g2_mux2_1``   1      3
``sg13g2_xor2_1``   1      2
``sg13g2_a21oi_1``  1      3
``sg13g2_o21ai_1``  1      3
``sg13g2_dfrbp_1``  1      3
==================  =====  ======

We plan about 1% of each level's logic cells. The partition has 14,310, so
three islands of four groups give 144 spares. The top has 14,093, so four
islands of three groups give 144 as well.

============  ========  ======================================  ======  ======  ====
Level         Island    Logic served                            Groups  Spares  Ties
============  ========  ======================================  ======  ======  ====
solve_part    stream    ``port``, ``ring`` and the level's own  4       48      13
                        cells
solve_part    lanes     ``g_lane[*]``                           4       48      13
solve_part    bank      ``g_bank[*]``                           4       48      13
atria_ics     lookup    ``u_lookup``                            3       36      11
atria_ics     collect   ``u_collect``                           3       36      11
atria_ics     engine    ``u_engine``                            3       36      11
atria_ics     ring      ``u_ring``                              3       36      11
============  ========  ======================================  ======  ======  ====

Every input is tied low by an ``sg13g2_tielo`` with at most 8 loads, the
kit's fanout limit, and every output is left open. A group has 22 gate inputs
and 3 flip-flop inputs, and the flip-flops get tie cells of their own. A
partition island thus needs 11 ties for its 88 gate inputs and 2 for its 12
flip-flop inputs, and a top island 9 and 2. The spares and their ties take
2,090 um2 in a partition (0.13 points of utilization) and 2,127 um2 at the
top.

The flip-flop has a reset and no scan twin, so the chains never take it. Its
clock, data and reset are tied low, which holds its output at 0. The gates,
the tie cells and the gates' tie nets are dont_touch, so that repair,
buffering and the tie split of the tree stage leave them alone. The
flip-flops and their tie nets stay free, because a dont_touch flip-flop stops
the tree builder (ODB-0370).

Spares and their ties are named ``spare_ISLAND_N`` and ``spare_ISLAND_tieN``,
and the tie nets ``spare_ISLAND_tieN_net``, since a Verilog netlist cannot
give a net and a cell one name. The checks find them by these names.
Every stage from placement to the ECO checks that each island still holds its
mix, tied and with open outputs, and stops on a miss. The flow's cell counts,
``check_floorplan`` and its scan check count them apart from the logic, and
the flow check and the scan shift simulation leave the spare flip-flops' tied
clock and reset pins out.

Metal-only changes
------------------

A change to a released layout keeps its base layers, so that only metal
masks are made again. The base layers are every layer up to and including
Cont (Activ, GatPoly, the implants and wells, and the contacts), together
with the cells' places. A change may touch Metal1 to Metal5 and Via1 to
Via4. TopMetal1, TopMetal2 and their vias carry the supply grid and stay as
they are.

Such a change is made as an ECO on the routed database of the release, in
four steps:

1. The RTL change goes in ``eco/`` as a patch, which make applies to a copy
   of the RTL. It is synthesized to find the registers and gates that the
   fix needs.
2. A script on the routed database (``eco/NAME.tcl``) disconnects the
   chosen spares from their tie nets and connects them to the logic, then
   reroutes only the touched nets: ``global_route -start_incremental``,
   ``odb::dbWire_destroy`` on each touched net, ``global_route
   -end_incremental``, ``detailed_route``. No cell is placed or moved.
3. The GDS, the views and the project's own checks are made from the
   patched database as for a release.
4. Its own sign-off configuration includes the same locked limits, names the
   patched RTL and database, and has a ``[frozen]`` table with the release's
   routed database as ``start``, ``keep = ["base_layers", "pins",
   "outline"]`` and the supply layers (TopMetal1, TopVia1, TopMetal2 and
   TopVia2) under ``layers``, and lists the used spares under ``except``
   with the reason.

The spares nearest the changed logic are taken first, and a fix that needs
more than one island's mix is split over two islands only where the wire
between them meets timing.

The ECO keeps a list of the spares it takes, one line for each with the
instance, its cell and its use (for example ``spare_engine_11
sg13g2_dfrbp_1 rebuild fault register``), and ``#`` starts a comment. The
project's own checks read it when make is given ``USED_SPARES=FILE``. A
listed spare must exist as its cell. The floorplan check then wants every
input of it driven by other than a spare tie and one of its outputs loaded,
and it reports each island's used and free spares by cell. The clock report
counts a listed flip-flop in insertion and skew. Its clock must come from
``clk`` through buffers alone, without a clock gate, and arrive within the
window of the other flip-flops at every corner. The scan shift simulation
reports a listed flip-flop as outside the chains and watches its reset net.
Every spare that is not listed must still be tied and open. The top's spares
are the only ones such a list can name.

RTL freeze
----------

The RTL is frozen from commit a372606, which carried chain 6 of the scan
through the partitions' ring chains in the RTL. That was the last RTL change of the
first full pass, asked for by the top's sign-off run (``equiv`` and ``rtl``:
"4 of 2172 macro inputs differ from the synthesised netlist:
u_part3/scan_in[1], u_part2/scan_in[1], u_part1/scan_in[1],
u_part0/scan_in[1]"), where the RTL tied those inputs low and the flow
stitched them. Every later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

.. include:: budgets.rst

The 125 MHz grade
=================

Release 2.0 adds a faster bin. It is the same block, with the same
behaviour cycle for cycle at every port, laid out afresh and closed with
``clk`` at 125 MHz (8.000 ns) at the slow corner, 1.08 V and 125 C.
The specification's longest period stays 8.695 ns (115 MHz), and every
other target stands as it is: the uncertainty, 5% OCV, hold at fast, the
ring and scan shift at 25 MHz, the port budgets in ns, insertion and skew,
utilization in the frozen outline, layers, IR drop, latency and throughput.
The constraints of both levels, the design files and synthesis's delay
target are at 8.000 ns. A layout that meets 8.000 ns meets 8.695 ns as
well, so one sign-off run per level shows both bins. The maximum delays
that bound the clock crossings and the resets equal one core period, so
they are 8.000 ns in the grade.

Setup window
------------

The period less the 0.26 ns setup uncertainty is what a path between two
registers of one level has. A top-level port has that window less the
budget that the neighbour takes outside.

=====================================  ===========  ===========
Path                                   At 8.695 ns  At 8.000 ns
=====================================  ===========  ===========
Setup window, register to register     8.435 ns     7.740 ns
Top input after 3.5 ns outside         4.935 ns     4.240 ns
Top output after 4.3 ns outside        4.135 ns     3.440 ns
=====================================  ===========  ===========

The top's budgets stay in ns, since the model engine's and the output
block's delays do not shrink with the bin. The grade takes 0.695 ns from
every path. Release 1.2 signs off at 8.695 ns with setup slack of
+0.295 ns at the top (run ``signoff-atria_ics_eco1-1``), +0.515 ns in the
partition (``signoff-solve_part-10``) and +0.361 ns flat (``flat-eco1-1``),
so about -0.400, -0.180 and -0.334 ns at 8.000 ns if every path kept its
delay. The 2.0 layout has to win that back at its causes, without a
multicycle or false path, without easing a budget and without a cycle of
latency at any port. The work starts from a trial of the present flow at
8.000 ns through the clock tree, which sorts the failing paths by class.

SRAM reads
----------

Every SRAM read goes straight into a register, so what a read leaves is the
setup window less the clock-to-output delay, late-derated by 5%. The delays
are the kit's Liberty at the slow corner
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/MACRO_slow_1p08V_125C.lib``),
the ``rising_edge`` arc from ``A_CLK`` to ``A_DOUT`` (and ``B_CLK`` to
``B_DOUT`` of the two-port macro), read over the whole ``cell_rise`` table:
seven input slews from 0.008 to 0.595 ns and six loads from 0.8 to 64 fF.
The ``cell_fall`` table of each macro is about 0.11 to 0.14 ns faster.

================  ===================================  ==============  ==============  ==============  ==============
Use               Macro                                Clock to        With 5% late    Left at 8.695   Left at 8.000
                                                       output
================  ===================================  ==============  ==============  ==============  ==============
bank              ``RM_IHPSG13_1P_512x64_c2_bm_bist``  6.417 to 6.725  6.737 to 7.062  1.374 to 1.698  0.679 to 1.003
tag store         ``RM_IHPSG13_1P_64x64_c2_bm_bist``   5.152 to 5.464  5.410 to 5.738  2.697 to 3.025  2.002 to 2.330
stamps and base   ``RM_IHPSG13_1P_256x32_c2_bm_bist``  5.126 to 5.435  5.383 to 5.707  2.728 to 3.052  2.033 to 2.357
work, each port   ``RM_IHPSG13_2P_256x32_c2_bm_bist``  5.255 to 5.567  5.518 to 5.846  2.590 to 2.917  1.895 to 2.222
================  ===================================  ==============  ==============  ==============  ==============

All figures are in ns. The time left still has to hold the wire to the
register, the register's setup and any difference between the SRAM's clock
and the register's.

A bank read leaves 0.68 to 1.00 ns at 8.000 ns, and the low end is the
table's corner with a slow clock edge and 64 fF on the output. Each bank's
data output therefore goes straight into a register within about 150 um,
with no logic between, and its load is kept low. The banks and their data
registers stay balanced in the clock tree. The data register's only loads
are the lanes' coefficient multiplexers into the product tree, which is the
partition's worst class, so a later clock on that register would only move
the deficit into the lanes. Where useful skew is spent, it goes to the lanes'
product registers, and it can be at most the 0.261 ns that the skew cap
leaves over the measured skew (0.8 - 0.539 ns, flat clock report of
``flat-eco1-1``).

The three small SRAMs leave 1.89 ns or more, the least being the work
matrix's read at the table's corner. The stamp read passes a hold
multiplexer of about 0.3 ns before its register, which is an estimate, so
it keeps about 1.7 ns and still closes. The trial at 8.000 ns reads that
path.

Partition ports
---------------

The partition's port budgets are our own and are derived again for 8.000 ns
in "Partition port budgets", so that on every path between a top register
and a partition register the two levels' shares and the uncertainty add up
to 8.000 ns at the measured clock arrivals. ``sv_*`` and ``rf_*`` keep
5.5 ns in and ``rs_*`` 5.0 ns out, so the partition's side gives up the
0.695 ns. ``rst_n`` goes from 4.5 to 3.8 ns in, so that the reset tree
inside keeps its 3.94 ns. The ring and scan ports keep their budgets.

Power and IR drop
-----------------

The power and the static IR drop of the 2.0 layout are estimates until its
sign-off run measures them with the workload at 8.000 ns. We scale release
1.2's figures at 115 MHz by 8.695 / 8.000 = 1.087. That counts the leakage
as if it rose with the clock, so it reads a little high.

=========================================  ===========  =============  =====  ============================
Figure                                     At 8.695 ns  At 8.000 ns    Limit  Run of the 8.695 ns figure
=========================================  ===========  =============  =====  ============================
Power, top with its partitions, typical    38.42 mW     about 41.8 mW  none   ``signoff-atria_ics_eco1-1``
Power, one partition, typical              5.76 mW      about 6.3 mW   none   ``signoff-solve_part-10``
IR drop, top                               0.484%       about 0.53%    1.5%   ``signoff-atria_ics_eco1-1``
IR drop, partition                         0.091%       about 0.10%    1.5%   ``signoff-solve_part-10``
=========================================  ===========  =============  =====  ============================

The top's 0.484% is 5.81 mV, which becomes about 6.3 mV. Both drops stay
far inside their share of the 3% over both levels. Release 2.0's run of
record measured 41.24 mW and 0.558% (6.70 mV) at the top and 6.23 mW and
0.087% in a partition (runs ``signoff-atria_ics-9`` and
``signoff-solve_part-11``).
