First synthesis and the lane count
==================================

Run ``first-synthesis`` at commit c2bfa71: ``flow/synth.tcl`` (Yosys,
``read_slang``, the flow's delay-mapped ABC script, slow corner Liberty)
on the partition at four and at eight lanes (``MAC_LANES`` set in a copy of
``ics_pkg``), and on the top with ``solve_part`` as a black box. The counts
are logic cells, buffers and ties aside, from ``flow/synth_stats.py``; the
unit tables are in this folder.

================================  ===========  ==========  =======  =====
Level                             Logic cells  Flip-flops  Buffers  SRAMs
================================  ===========  ==========  =======  =====
``solve_part``, 4 lanes           14,310       1,489       723      4
``solve_part``, 8 lanes           26,923       2,037       1,063    4
``atria_ics``, partitions out     14,093       3,261       819      3
================================  ===========  ==========  =======  =====

Four lanes come nearest to the planned 15,000 cells a partition, so
``MAC_LANES`` stays at 4. Each lane is about 2,640 cells, because ABC maps the
carry-save multiplier and the prefix adder for delay. The Gauss-Jordan engine
is 9,244 of the top's cells, most of it the 24 x 24 multiplier.

Not checked here: timing (see the trial placement) and the two-lane count.
