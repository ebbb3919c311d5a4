==========================
Cache protocol models
==========================

The cache protocol between the lookup, the Gauss-Jordan engine, the tag SRAM
and the coefficient banks of the partitions is the block's main hazard,
because a mistake in it returns wrong voltages without any error. We check it
with two Murphi models before the lookup and refill control are written. The
protocol itself is given in the Atria-ICS specification and plan (sections
Lookup, Inverse rebuild and the cache protocol, Flush, Fallback build and
Stamps-changed flag), and the outcomes where requests meet on one resource in
the Atria-ICS interface (section Where requests meet).

``model/run_models.sh`` translates both models with rumur, compiles the
verifiers with ``gcc -O2 -mcx16`` and runs them on ``THREADS`` threads (four
unless make is given another count). It then runs
three variants with one rule removed, which must still pass, and every broken
variant, which must fail with a named check. It prints one line per run and
exits with an error if a check fails, a run does not finish in 300 s, a
verifier finds a deadlock, or a variant passes. Everything it writes goes to
``build/model/``. It runs outside CI.

Message model
=============

``model/cache_messages.m`` treats the lookup, the engine, the tag SRAM and the
partitions as units that exchange messages in any order. Every rule is one
step of one unit, so the model makes no assumption about how long any step
takes. A step is accepted, reads its tag word, compares, and becomes a solve
that reads its slot over two bank words and then leaves through the output
buffer. The engine invalidates its victim, waits out the guard, builds,
sends its refill words through a one-word write buffer in each partition and
validates. A build may also end with a pivot fault, and the engine then sends
its words all the same but discards the rebuild at the validating write.
The way stays invalid, the LRU bit is left alone and stamps changed is set.
Flush, fallback build and stamp write commands arrive at any time.

==============================  ==================  =====================
Item                            Model               Design
==============================  ==================  =====================
Switch states                   A, B, C in set 1    2^24
Sets and ways                   set 1, two ways     64 sets, two ways
Slots                           0, 2 and 3          128
Partitions                      2                   4
Refill words per partition      2                   16
Bank words read by a solve      2                   4 per bank
Output buffer entries           2 (also run at 3)   2 or 3
Write buffer per partition      1 word              1 word
==============================  ==================  =====================

The three states are a Murphi scalarset, so rumur treats them as
interchangeable. The start state is the state after a core reset, with the
post-reset flush running, stamps changed set, fallback ready clear and every
bank word undefined.

====================================================  ========================================
Check                                                 Fails when
====================================================  ========================================
refill write to a slot that a solve reads             a bank write lands in a slot that a
                                                      solve in flight, or a lookup between its
                                                      tag read and a hit, still reads
refill write to a slot with a valid tag               a refill word lands after its slot was
                                                      validated
hit on a slot that is not completely written          a compare hits a slot whose refill has a
                                                      word not yet in its bank
hit on an inverse built through a non-positive pivot  a compare hits a slot that holds the
                                                      inverse of a faulted rebuild
hit read a slot without its inverse                   a bank read of a hit finds another
                                                      state's inverse or an incomplete one
miss read an incomplete fallback inverse              a bank read of a miss finds slot 0
                                                      incomplete
state hits both ways                                  both ways of a raw tag word hit
no state in both ways                                 both valid ways hold one state
solve without a free output entry                     a solve has no output buffer entry
result out of order                                   results leave in another order than
                                                      accepted
latest rebuild state cached while the engine is idle  the latest-state rule could block the
                                                      rebuild of a state that is not cached,
                                                      outside the time from a discard to the
                                                      flush command
no rebuild between a discard and the flush command    after a discard, stamps changed is clear
                                                      or a rebuild runs before the next flush
                                                      command
no rebuild during a flush                             a rebuild runs while a flush runs
flush completes, fallback build completes (liveness)  from some reachable state the flush or
                                                      the fallback build can never finish
====================================================  ========================================

The latest-state invariant matters because the latest-state rule stops a
second rebuild. If the engine could be idle with its latest state not cached,
a converter that stays in that state would never get its inverse. A discard
leaves exactly that, since the engine keeps the discarded state as its latest
one. It does no harm because the discard also sets stamps changed, which
holds off every rebuild, and only the flush command clears the flag, which
also forgets the latest state. The invariant therefore leaves out the time
from a discard to the flush command, and the discard invariant checks that no
rebuild runs in it.

Pipeline model
==============

``model/lookup_pipeline.m`` has one rule, a rising edge of ``clk``, and its
parameters choose the inputs of that cycle: whether a step is offered and in
which state, whether the engine's build or refill ends, and whether a flush
command arrives. It holds the lookup stages of the latency plan, the tag SRAM
words of both sets in play, the LRU flip-flops, the engine's latest rebuild
state and the single tag port.

==========================  ===========================  ================================
Register                    Loaded at edge               Holds
==========================  ===========================  ================================
``input_reg``               0                            accepted state
``read_reg``                1                            state whose address the tag SRAM
                                                         samples at this edge
``sram_out``                1                            tag word as read
``raw_reg``, ``raw_ways``   2                            state and raw ways for the
                                                         compare
``miss``                    3                            miss pulse to the engine
``lru``                     3, on a hit or a validation  one bit per set
``last_write``              every edge                   the tag write done at this edge,
                                                         seen by the compare in the next
                                                         cycle
``latest``                  when the engine latches S    latest rebuild state
==========================  ===========================  ================================

The tag port does one access per edge. A lookup address sampled at edge 1 has
priority, and an engine or flush write waits for the next free edge. The engine
sees the miss pulse one edge after the compare, picks the victim from the LRU
bit at that edge (way 1 in set 0), writes the way invalid, counts a guard of
64 cycles, builds and refills for any number of cycles and then writes the way
valid. Steps come at most every 8 cycles, the 8-lane interval, and any longer
gap is included. States A, B and C hash to set 1 and D to set 0. The start
state is a ready block with an empty cache.

====================================================  ========================================
Check                                                 Fails when
====================================================  ========================================
no state in both ways                                 both valid ways of a set hold one state
state hits both ways                                  both ways hit at a compare
hit reads an invalidated or half-written slot         a compare hits a slot whose refill has
                                                      started
fallback way never valid                              way 0 of set 0 becomes valid
LRU names the free way of a half-full set             outside a flush and a rebuild of set 1,
                                                      one way is valid and the LRU bit names
                                                      the valid one
LRU names the way just validated                      after a validating write the LRU bit
                                                      names the new way
latest rebuild state cached while the engine is idle  as in the message model
invalidating write inside a lookup                    an engine invalidation lands between a
                                                      tag read and its compare
lookups complete out of order                         compares come in another order
flush completes, rebuild completes (liveness)         a flush or a rebuild can never finish
====================================================  ========================================

The invalidating-write check is a fact of the timing rather than a rule. A
miss pulse is seen at edge 4 and the invalidating write lands at edge 5,
while the next step, 8 or more cycles later, reads its tag at edge 9 or
later. So only a solve accepted before the missing step can hit the victim's
old inverse, never a lookup that is still between its tag read and its
compare. If the interval ever drops below 5 cycles this check fails and the
guard then also protects lookups in the pipeline.

Both models also carry cover points. A cover point that is never reached
fails the run, so a pass cannot come from a race that the model never
produced. The pipeline run reaches a hit through the bypass 8,220 times, a
miss on the latest rebuild state 4,320 times, a hit and a validation on one
LRU bit 960 times and a hit on a way flushed after its tag read 2,160 times.
The message run reaches a hit on a way invalidated after its tag read, a
validation between a tag read and its compare, a flush that cancels a rebuild
with words in flight, a guard waiting for a solve, a fallback build waiting
for a solve and a miss on the state of a discarded rebuild.

Decisions
=========

The specification is silent or open on the points below. The models follow
these decisions, and each should go into the specification.

#. The compare sees exactly the tag write done at edge 2 of its lookup, which
   is the edge that loads the raw ways, and only a validating write to the
   same set. It replaces the raw way named by the write with the written
   valid bit and state. A validating write at edge 3, the compare's own edge,
   is not seen. That lookup misses, and the latest-state rule is what stops a
   second rebuild, so both rules are needed. Invalidating and flush writes are
   not bypassed. Only a flush write can land in that window, and the lookup
   then hits an inverse that the flush leaves intact.
#. When a hit and a validating write update the LRU bit of one set at the
   same edge, the validation wins. The bit then names the way that was hit,
   and the inverse that took about 5,000 cycles to build is not the next
   victim. The next miss can then evict the state that was just hit, whose
   solve has finished reading by the time of the invalidating write (see the
   guard case below).
#. The miss pulse is registered at the compare edge. The engine decides in
   the next cycle and reads the victim's LRU bit at that edge.
#. The engine validates, and fallback ready is set, only once every refill
   word of the slot is in its bank in every partition. The write of the last
   word sent is not enough, because a word sent earlier to another partition
   can still wait in that partition's buffer. The specification says "the last
   refill word of slot 0 has been written" for fallback ready, which should
   read "every refill word".
#. The guard starts after every invalidating write, also when the victim way
   was already invalid, for example after a flush.
#. A flush clears every LRU bit and the latest rebuild state when it starts,
   cancels a rebuild and withdraws a validating write that still waits for
   the tag port. It ends only when its writes are done and no lookup or miss
   pulse is left in the pipeline, which 64 tag writes always ensure. A flush
   command during a flush starts it again at set 0.
#. A fallback build command during a running fallback build sets the pending
   flag again, so a second build follows. The specification covers only a
   command while one is pending.
#. A stamp write waits while the engine builds a matrix, for a miss rebuild
   and for a fallback build alike.
#. A discard leaves the engine's latest rebuild state at the discarded state,
   as a validation does. Stamps changed holds off every rebuild until the
   flush command, which forgets that state, so this blocks nothing.

What the models leave out
=========================

The message model has one set, so set 0 and its single way are covered only
by the pipeline model. Its protocol does not depend on the set, because the
guard, the drain and the flush act on all sets at once.

Bank contents are kept per slot as either a complete inverse (of a named
state, or the fallback) or junk. A slot is junk from the first refill word
that lands in it until the last word of the same refill lands. We do not keep
each word, because the refill check already fails on any write into a slot
that a solve reads, so a partly written slot can only be read after a failure
that the model reports. An earlier version that kept every word (and also
held set 0) had not finished after 30 minutes. Words from a cancelled rebuild
still land and make their slot junk.

Time is left out of the message model. The 64-cycle guard is modelled as a
wait until every solve that had read its tag before the invalidating write has
read its last bank word, which is what 64 cycles against at most about 27
guarantee. The engine's spacing of refill words is modelled as a wait for a
free write buffer, since the design never lets a word meet a full buffer.
The ring mailbox handshake, core and ring resets, stamp values and all
numeric formats are left out. A core reset would return every register to
the start state.

The run at three output entries leaves out the two liveness properties,
because rumur proves liveness on one thread and that phase alone took about
160 s. Its safety checks are complete.

The pipeline model stops at the compare. The bank reads that follow, the
fallback build, which writes no tags, and the stamps-changed flag are covered
by the message model. Its flush writes two sets instead of 64.

The pipeline model has no pivot faults. A discarding write carries a low
valid bit, so to the compare and its bypass it is an invalidating write of a
way that is already invalid, and it writes no LRU bit. Neither model checks
the LRU bit after a discard. No rebuild can use it before the flush command,
which clears every LRU bit. The inverse of a faulted rebuild is kept as a
kind of slot content of its own, without its state, which no check needs.
Pivot faults in a fallback build are left out, because the build completes
either way.

Results
=======

Run with rumur 2025.02.02 on two threads for the six passing runs and one
thread for the broken variants, so that each trace is a shortest one.
Times are the wall time of the verifier as ``run_models.sh`` reported it.

==============================  ===========================  ===========  ========
Run                             Result                       States       Time
==============================  ===========================  ===========  ========
cache_messages                  pass                         1,997,442    53 s
cache_messages_depth3           pass (safety only)           15,393,292   177 s
lookup_pipeline                 pass                         2,079,294    77 s
messages_no_bypass              pass                         2,002,098    65 s
messages_no_latest              pass                         1,997,442    63 s
pipeline_no_bypass              pass                         2,080,548    70 s
messages_no_guard               refill write to a slot that  108,242      2 s
                                a solve reads
messages_early_validate         hit on a slot that is not    10,000       0 s
                                completely written
messages_early_ready            refill write to a slot that  288          0 s
                                a solve reads
messages_no_drain               refill write to a slot that  657          0 s
                                a solve reads
messages_no_discard             hit on an inverse built      14,163       0 s
                                through a non-positive
                                pivot
messages_no_bypass_no_latest    no state in both ways        88,832       2 s
pipeline_no_bypass_no_latest    no state in both ways        131,078      5 s
pipeline_no_latest              no state in both ways        132,010      4 s
pipeline_bypass_any_set         no state in both ways        1,662,994    72 s
pipeline_hit_lru_wins           LRU names the way just       124,328      6 s
                                validated
==============================  ===========================  ===========  ========

The whole script takes 12 minutes on two threads. The pivot faults raise the
message model from 1,237,680 states to 1,997,442, and the run at three
output entries from 9,898,428 to 15,393,292, which stays within the 300 s
limit on two threads. No run found a deadlock (rumur's
default stuttering check). The specified protocol passed every check in both
models once the decisions above were made. The only failure we met in it was
the LRU collision of decision 2, which the specification leaves open, and the
variant ``pipeline_hit_lru_wins`` shows it.

The early-validation variant first breaks the valid-tag check (a word lands
after validation), so the script collects up to 20 errors there and requires
the hit check among them.

The three runs with one rule removed show what each rule is for. Without the
bypass both models still pass. The lookup then misses instead of hitting, and
the latest-state rule stops the second rebuild, so the bypass buys a hit and
never prevents a duplicate. Without the latest-state rule the pipeline model
fails (``pipeline_no_latest``) but the message model passes with exactly the
same state count. In the message model the bypass covers the whole window
between a tag read and its compare, so the rule never acts there. The
write at edge 3 that the bypass cannot see exists only at cycle level.

Counterexamples and bench tests
===============================

Each failure below is written as a bench test. Edges count from the edge at
which the step in question is accepted (edge 0), as in the latency plan, so
the tag SRAM samples its address at edge 1, the raw ways are loaded at edge 2
and the compare, LRU update and miss pulse take effect at edge 3. Suitable
states are A = 0x000001, B = 0x000040 and C = 0x001041 in set 1, and
D = 0x000041 in set 0. Every test starts from the software sequence after a
core reset (stamps written, flush, fallback build), with set 1 empty and its
LRU bit 0. "Validating write" means the tag SRAM write of the engine that
sets the way valid, which the bench can find on the tag SRAM wrapper.

Validating write at the compare edge
------------------------------------

From ``pipeline_no_latest`` and ``pipeline_no_bypass_no_latest``. The message
model finds the same sequence in ``messages_no_bypass_no_latest``.

#. Accept A. It misses, the pulse is seen at edge 4, the engine picks way 0
   of set 1 (slot 2) and writes it invalid at edge 5.
#. Accept A again so that the validating write of A into way 0 lands at
   edge 3 of this second step.
#. The second step read way 0 invalid at edge 1. The write landed after the
   raw ways were loaded, so the compare misses and the step is solved from
   slot 0 with ``ob_hit`` low.

With the latest-state rule the engine, idle again from edge 3, ignores the
pulse. Without it the engine starts a second rebuild of A at edge 4 with the
victim way 1, which the validation has just made the LRU way, and about 5,000
cycles later A is held in both ways.

The bench should sweep the acceptance of the second step so that the
validating write lands at each edge from 0 to 5 of it. The engine is
deterministic, so one run without the second step gives the edge of the
validating write, and the following runs place the step around it. At edges
0, 1 and 2 the step hits slot 2 (a write due at edge 1 is pushed to edge 2 by
the lookup's read, and the bypass makes the hit). At edges 3 to 5 it misses.
In every case the rebuild count rises by one, engine busy falls after the
validation and stays low, way 1 of set 1 stays invalid, and the next step of
A hits slot 2.

Bypass in the wrong set
-----------------------

From ``pipeline_bypass_any_set``.

#. Build A into way 0 and B into way 1 of set 1 (after B's validation the LRU
   bit of set 1 is 0).
#. Accept D. It misses and the engine rebuilds D into way 1 of set 0 (slot
   1).
#. Accept B so that the validating write of D lands at edge 2 of B's step.

B must hit slot 3 with ``ob_hit`` high and no rebuild may start. A bypass
that ignores the set replaces way 1 of B's raw word with D, so B misses. The
engine, whose latest state is now D, rebuilds B into way 0, evicting A, and B
ends up in both ways of set 1.

LRU update and validation at one edge
-------------------------------------

From ``pipeline_hit_lru_wins``.

#. Build A into way 0 of set 1. The LRU bit is then 1.
#. Accept B. It misses and the engine rebuilds B into way 1.
#. Accept A so that the validating write of B lands at edge 3 of A's step,
   the edge at which A's hit updates the LRU bit.
#. Accept C. It misses and the engine picks a victim.

By decision 2 the LRU bit is 0 after edge 3, C replaces way 0 (A), and after
C's validation B still hits slot 3 and A misses. If the hit wins, C replaces
B, which was validated one step earlier and never used.

This is the only way from the ports to make the state of the step just before
a miss the victim of that miss, so it is also the bench test for the guard
below. Accept C exactly one interval after A and check A's voltages against
the reference model.

Refill into a slot that a solve still reads
-------------------------------------------

From ``messages_no_guard``, in message steps.

#. A misses and the engine starts rebuilding A into slot 2.
#. A second step of A reads its tag word before the validating write and
   hits slot 2 through the bypass. Its solve has not yet read its bank words.
#. A flush runs, which clears the LRU bit, and a third step of A misses.
#. The engine rebuilds A into way 0 again, that is slot 2. Without the
   guard its first refill word lands in slot 2 while the second step's solve
   still reads it.

In the design this sequence cannot be reached from the ports, and with the
planned timing the guard never has a solve to protect. The invalidating write
lands at edge 5 of the missing step, before the next step's tag read (see the
pipeline checks). An earlier step was accepted at least one interval
(``SOLVE_CYCLES``) before the miss, and a bank word is read two cycles before
its first product, so its last bank read is at about edge
5 + 3 x ``SOLVE_CYCLES`` / 4 of its own step (11, 17 and 29 at 8, 4 and
2 lanes). The invalidation comes at edge ``SOLVE_CYCLES`` + 5 of that step or
later (13, 21 and 37), so every solve has finished reading before its slot is
invalidated, and the refill follows about 5,000 cycles later. The guard costs
64 of those cycles and keeps the protocol safe if the build ever gets
shorter, so we keep it. The nearest bench test is the last paragraph of the
LRU collision above.

Validation before the last refill word is written
-------------------------------------------------

From ``messages_early_validate``, in message steps.

#. A misses and the engine starts rebuilding A into slot 2.
#. A second step of A reads its tag word (way 0 still invalid).
#. The engine sends its four words (partition 0, 1, 0, 1). The first word of
   each partition is written. The last word of each still waits in its
   partition's buffer when the engine validates.
#. The second step's compare hits slot 2 through the bypass, while two of the
   slot's words are not yet in their banks.

A refill word waits in the design only when a solve reads the same bank in
that cycle, and then for at most two cycles. The bench keeps hits on B running
back to back during A's refill, so that words wait, accepts A so that the
validating write lands at edge 2 of its step, and checks A's voltages against
the reference model. It also asserts that the validating write comes after
the last bank write of slot 2 in all four partitions.

Fallback ready before every word is written
-------------------------------------------

From ``messages_early_ready``, in message steps.

#. A fallback build sends its four words. Partition 1's last word is written
   while partition 0's last word still waits in its buffer.
#. Fallback ready is set on the write of the last word sent, and a step of C
   is accepted. It misses and its solve reads slot 0.
#. Partition 0's last word then lands in slot 0 while that solve reads it.

No solve runs during a fallback build in the design, so no word waits and the
race is closed by timing. The bench accepts a missing step in the first cycle
in which ``me_ready`` is high after a fallback build, checks its voltages
against the fallback reference, and asserts that fallback ready rises only
after the last bank write of slot 0 in every partition.

Faulted rebuild validated
-------------------------

From ``messages_no_discard``, in message steps.

#. A misses and the engine starts rebuilding A into slot 2.
#. A second step of A reads its tag word after the invalidating write.
#. The build meets a non-positive pivot. The engine sends its four words,
   which all land in slot 2, and then validates way 0.
#. The second step's compare hits slot 2 through the bypass and is served the
   faulted inverse. Every later step of A would hit it as well.

With the discard the validating write leaves way 0 invalid, so the second
step misses and so does every later one. The bench uses a state whose build
meets a negative pivot (switch 23 of its configuration). It accepts that
state after start-up, waits for engine busy to fall, and checks that the
rebuild count has not moved, that stamps changed and pivot fault are set,
and that every later step of that state misses with the fallback voltages.
It places one step of that state so that the discarding write lands at each
edge from 0 to 5 of it, and every one must miss and start nothing. A state
cached before the fault must still hit. After the flush command, stamps
changed is clear and the next miss on another state starts a rebuild that
validates.

Fallback build without the drain
--------------------------------

From ``messages_no_drain``, in message steps.

#. After the first fallback build, a step of A is accepted and misses, so
   its solve reads slot 0.
#. A second fallback build is commanded, starts at once and writes its first
   word into slot 0 while that solve reads it.

With the cache empty, the bench writes a changed base matrix (so the
stamps-changed flag holds off every rebuild and every step is solved from
slot 0), keeps ``me_valid`` high and commands a fallback build through the
ring. ``me_ready`` must fall once
the engine is idle. Every step accepted before the build must return the
voltages of the old fallback inverse, every step after it those of the new
one, and no step may mix the two.
