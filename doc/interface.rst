==============================
Atria-ICS interface
==============================

This is what is seen at the ports and in the ring registers of both levels.
The operation behind it (formats, protocol, resets) is given in the Atria-ICS
specification and plan.

Top level ports
===============

Every ``clk`` port is sampled or driven on the rising edge. Budgets count from
the mean clock arrival at the registers.

===================  ====  =====  ==========  ========  =====  =====================================
Port                 Dir   Width  Clock       Budget    Edge   Meaning
===================  ====  =====  ==========  ========  =====  =====================================
``clk``              in    1                            south  core clock, 125 MHz
``rst_n``            in    1      async                 south  core reset, active low
``me_valid``         in    1      clk         3.5 ns    west   step offered
``me_ready``         out   1      clk         4.3 ns    west   step taken at an edge where both high
``me_state``         in    24     clk         3.5 ns    west   switch state, bit k is switch k
``me_current``       in    256    clk         3.5 ns    west   current j in bits 16j+15 to 16j
``ob_valid``         out   1      clk         4.3 ns    east   result presented
``ob_ready``         in    1      clk         3.5 ns    east   result taken at an edge where both high
``ob_voltage``       out   384    clk         4.3 ns    east   voltage i in bits 24i+23 to 24i
``ob_hit``           out   1      clk         4.3 ns    east   1 if the step hit the cache
``ring_clk``         in    1                            south  ring clock, up to 25 MHz
``ring_rst_n``       in    1      async                 south  ring reset, active low
``ring_in``          in    1      ring_clk    20 ns     south  ring serial input
``ring_capture``     in    1      ring_clk    20 ns     south  load status into every segment
``ring_update``      in    1      ring_clk    20 ns     south  apply every segment
``ring_out``         out   1      ring_clk    20 ns     south  ring serial output
``scan_en``          in    1      test                  south  shift enable, also clock-gate test enable
``scan_mode``        in    1      test                  south  test mode, bypasses reset synchronizers
``scan_in``          in    7      test                  south  chain inputs
``scan_out``         out   7      test                  south  chain outputs
===================  ====  =====  ==========  ========  =====  =====================================

``me_ready`` does not depend on ``me_valid`` in the same cycle, and
``ob_valid`` does not depend on ``ob_ready``. The model engine may hold
``me_valid`` high without waiting for ``me_ready``.

Partition ports
===============

All four partitions are identical. The top drives and samples every ``clk``
port from a register next to the partition's pins, and the partition registers
them at its port, so every partition path is register to register across one
boundary.

=================  ====  =====  ==========  ============================================
Port               Dir   Width  Clock       Meaning
=================  ====  =====  ==========  ============================================
``clk``            in    1                  core clock from the top's tree
``rst_n``          in    1      clk         synchronized core reset (released on clk)
``sv_start``       in    1      clk         start a solve
``sv_slot``        in    7      clk         slot to solve from
``sv_shift``       in    5      clk         output shift of this solve
``sv_current``     in    256    clk         current vector of this solve
``rs_valid``       out   1      clk         four results present (one cycle)
``rs_voltage``     out   96     clk         voltage of row r in bits 24r+23 to 24r
``rf_valid``       in    1      clk         one refill word
``rf_bank``        in    2      clk         bank (row within the partition)
``rf_addr``        in    9      clk         word address, 4 x slot + w
``rf_data``        in    64     clk         four coefficients, column 4w+c in 16c+15 to 16c
``ring_clk``       in    1                  ring clock from the top's tree
``ring_rst_n``     in    1      ring_clk    synchronized ring reset
``ring_in``        in    1      ring_clk    segment input
``ring_capture``   in    1      ring_clk    load status
``ring_update``    in    1      ring_clk    apply (no effect in a partition segment)
``ring_out``       out   1      ring_clk    segment output
``scan_en``        in    1      test        shift enable
``scan_mode``      in    1      test        test mode
``scan_in``        in    2      test        chain 0 clk flip-flops, chain 1 ring_clk
``scan_out``       out   2      test        chain outputs
=================  ====  =====  ==========  ============================================

``rs_valid`` is high for one cycle, the same fixed number of cycles after
every ``sv_start`` (20 at four lanes, from the edge at which the partition
takes ``sv_start`` to the edge at which ``rs_valid`` is seen). ``sv_start``
comes at most once every ``SOLVE_CYCLES`` cycles. ``rf_valid`` comes at most
once every two cycles.

Ring registers
==============

The ring is 128 bits long: the top segment (64 bits) and four partition
segments (16 bits each), in the order ``ring_in``, top, ``u_part0`` to
``u_part3``, ``ring_out``. Bits enter a segment at its most significant end.

Top segment, as applied by ``ring_update``:

=========  ========  ======================================================
Bits       Field     Meaning
=========  ========  ======================================================
63 to 61   command   0 none, 1 stamp write, 2 set output shift, 3 flush,
                     4 fallback build, 5 clear status, 6 and 7
                     acknowledged without effect
60 to 53   address   stamp SRAM address (command 1)
52 to 21   data      stamp word (command 1), output shift in 25 to 21
                     (command 2)
20 to 0    ignored
=========  ========  ======================================================

Top segment, as loaded by ``ring_capture``:

=========  ====================  ============================================
Bits       Field                 Meaning
=========  ====================  ============================================
15 to 0    hits                  steps that hit, wrapping count
31 to 16   misses                steps that missed, wrapping count
47 to 32   rebuilds              rebuilds validated, wrapping count (a
                                 discarded rebuild is not counted)
48         engine busy           a rebuild or fallback build is running
49         mailbox busy          the mailbox cannot take an update
50         fallback ready        slot 0 holds a complete fallback inverse
51         flush running         a flush is running
52         stamps changed        rebuilds are held off until a flush
                                 command (set by core reset, a stamp write
                                 or a discarded rebuild)
53         fallback pending      a fallback build waits for the engine
54         command dropped       a command was cancelled by a reset (sticky)
55         update dropped        an update met a busy mailbox (sticky)
56         pivot fault           a pivot was zero or negative in a miss
                                 rebuild, which was discarded, or in a
                                 fallback build (sticky)
63 to 57   zero
=========  ====================  ============================================

Partition segment, as loaded by ``ring_capture``: bits 15 to 0 hold the
partition's saturation count (solves with any saturated result, wrapping).
``ring_update`` has no effect on a partition segment.

The core takes a command at the fourth or fifth ``clk`` edge after the
``ring_update`` edge (a stamp write then waits while the engine reads the
stamp SRAM), and set output shift applies to steps accepted after that edge.
The handshake is in the specification under Ring. Clear status clears command dropped and
pivot fault, and the update that carries it clears update dropped.

In release 1.1 a miss rebuild that met a non-positive pivot was counted
like any other, and bit 52 was set only by core reset and stamp writes.

Where requests meet
===================

=============================================  ================================================
Requests                                       Outcome
=============================================  ================================================
Lookup and engine tag write in one cycle       The lookup reads. The engine writes in the next
                                               free cycle.
Lookup of S around the validating write of S   Either a hit on the new way or a miss on slot 0
                                               that starts no rebuild. The order is free, and
                                               the voltages match the reported ``ob_hit``.
Lookup of the victim's old state before the    A hit on the old inverse, which stays intact
invalidating write                             until the guard has run out.
Bank read and refill write on one bank         The read goes first. The write waits in the
                                               partition's one-word buffer for at most two
                                               cycles. The solve is not delayed.
Refill to a slot that a solve reads            Cannot happen: a miss rebuild waits for the
                                               guard, and a fallback build for the drain.
Ring stamp write during a build                The write waits until the engine has read the
                                               stamp SRAM, then executes and sets stamps
                                               changed. The running rebuild completes from
                                               the old words.
Flush during a miss rebuild                    The rebuild is cancelled and never validates.
                                               Words already sent are written to the
                                               invalid slot.
Flush during a fallback build                  Both complete.
Fallback build during a miss rebuild           Pending until the rebuild ends, which then
                                               validates normally.
Second fallback build while one is pending     No further effect.
Fallback build command while one runs          A second build follows the running one.
Miss and fallback build command in one cycle   The fallback build wins. The miss is solved
with the engine idle                           from slot 0 and starts nothing.
Miss and ring stamp write in one cycle with    The stamp write wins. The miss is solved from
the engine idle                                slot 0 and starts nothing.
Flush in the cycle of a validating tag write   The write lands and the flush then clears
                                               every tag. The rebuild does not count as
                                               validated.
Non-positive pivot in a miss rebuild           The rebuild runs to its end and its words are
                                               written, but its way stays invalid. It is not
                                               counted, the set's LRU bit is not written,
                                               and stamps changed and pivot fault are set.
                                               No rebuild starts until the flush command.
Lookup of S around the discarding write of S   A miss on slot 0 that starts no rebuild.
Flush during a faulted miss rebuild            The rebuild is cancelled and never writes its
                                               way again. The flush command clears stamps
                                               changed, and pivot fault stays set.
Flush in the cycle of a discarding tag write   The write lands, and the flush command then
                                               clears stamps changed.
Non-positive pivot in a fallback build         The build completes and sets fallback ready.
                                               Only pivot fault shows it.
``ring_update`` with a busy mailbox            Ignored, held command unchanged, update
                                               dropped set.
``ring_update`` during traffic                 Traffic continues. Steps in flight keep the
                                               output shift they were accepted with.
Ring reset during traffic                      Traffic continues. A command not yet executed
                                               is cancelled (command dropped set).
Core reset during a ring transfer              The ring keeps shifting. A pending command is
                                               acknowledged without effect (command dropped
                                               set). An update while ``rst_n`` is low or at
                                               the first two ``ring_clk`` edges after its
                                               release is ignored (update dropped set).
``ring_capture`` and ``ring_update`` together  Capture only.
=============================================  ================================================

In release 1.1 a miss rebuild that met a non-positive pivot validated its
way, and every later lookup of its state hit the wrong inverse until a flush.
