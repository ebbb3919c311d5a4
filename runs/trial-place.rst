Trial placement of both levels
==============================

Run ``trial-place`` at commit 521c1a6: ``make place-solve_part`` and
``make place-atria_ics`` with four threads, then ``flow/report_timing.tcl``
in both modes. Setup is at the slow corner with 5% derates and 0.26 ns of
uncertainty, hold at the fast corner, with ideal clocks and placement
parasitics. Scan flip-flops and clock gates are in.

==============  =====  ===============  =================  ==========
Level           Mode   Setup WNS (ns)   Hold WNS (ns)      Hold TNS
==============  =====  ===============  =================  ==========
``solve_part``  func   +0.312           +0.019             0
``solve_part``  shift  +7.832           +0.019             0
``atria_ics``   func   +0.167           -0.105             -2.095 ns
``atria_ics``   shift  +3.039           -0.105             -2.095 ns
==============  =====  ===============  =================  ==========

Both levels are well inside the trial target of -0.43 ns (5% of the
period). The partition die is 1,689.12 x 933.66 um with 53.9% placed
utilization, and the top die 3,478.08 x 2,199.96 um with a 332.64 um band.

The worst setup paths were the partition's reset recovery into
``round/saturation_gray`` (+0.31 ns), a lane's multiply from the
high-fanout ``product_step`` select (+0.76 ns), and at the top the output
buffer's read pointer into 384 output multiplexers through a seven-deep
buffer tree (+0.17 ns). The hold misses at the top are on the tag SRAM's
data inputs before any hold repair.

Not checked here: clock tree, routing, extracted parasitics.
