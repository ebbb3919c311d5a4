=================
Integration notes
=================

Atria-ICS is delivered as one hardened block, ``atria_ics``, with its four
``solve_part`` partitions already placed inside it. This page is for the
engineer who places it in the chip: what it needs around it, what it hands
over and what software must do after a reset. The ports are listed in the
Atria-ICS interface, and the behaviour in the Atria-ICS specification and
plan.

Hand-off views
==============

``make handoff`` collects the views of both levels in ``build/handoff/``
from the routed databases that sign-off judged (the top after its ECO), so
it runs after ``make signoff``. Nothing in that folder is committed. Its
``manifest.txt`` lists every file with its size, sha256, source database
and sign-off run, and the commit it was collected at. The target stops when
a sign-off run judged another database or read another GDS, LEF or Liberty
than the one handed over.

==============================  =============================================
View                            Content
==============================  =============================================
``atria_ics.gds``               assembled layout, partitions and SRAMs merged
``solve_part.gds``              partition layout
``<level>.lef``                 abstract: outline, pins and obstructions
``<level>_<corner>.lib``        timing views at slow, typical and fast, each
                                written with one corner loaded
``<level>.v``                   final netlist; at the top the partitions are
                                instances of ``solve_part``
``<level>_<corner>.spef``       parasitics from the flow's own extraction
``<level>_<mode>.sdc``          stand-alone constraints, ``func`` and
                                ``shift``
``<level>_pins.def``            pin assignment as a pins-only DEF
``<level>_pins.csv``            every signal and supply pin shape with
                                direction, layer, edge and place in um
``solve_part_placements.csv``   each partition pin at the top in ``u_part0``
                                (R0), ``u_part1`` (MY), ``u_part2`` (MX) and
                                ``u_part3`` (R180)
``reports/flat_timing/``        flat timing over both levels in both modes,
                                setup at slow and hold at fast
``reports/clock_report.log``    insertion and skew over both levels
``manifest.txt``                what each file is and where it came from
==============================  =============================================

The committed constraints pick their mode from ``SIGNOFF_MODE`` and take the
mean clock arrival from the sign-off command's helper, which an integrator
does not have. The stand-alone files are therefore written by ``write_sdc``
from the routed database, with every corner's parasitics loaded and clocks
propagated. Port delays count from the register clock pin nearest the mean
insertion at all three corners (``-reference_pin``). Times are in ns and
capacitances in pF. ``make handoff`` loads each file in a plain ``sta``
session with an empty environment and fails on any warning. For example,
the top at slow in ``func`` reads:

.. code-block:: tcl

   read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
                 RM_IHPSG13_2P_256x32_c2_bm_bist} {
       read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
   }
   read_liberty solve_part_slow.lib
   read_verilog atria_ics.v
   link_design atria_ics
   read_spef atria_ics_slow.spef
   read_sdc atria_ics_func.sdc

``make handoff-trial`` runs this session for each mode and corner and holds
the worst setup and hold slack within 2% of the ``clk`` period (0.174 ns)
of the top's sign-off run. On the build of runs ``signoff-solve_part-5`` and
``signoff-atria_ics-3`` the largest difference was 0.008 ns, as the record
Hand-off trial shows.

Clocks and resets
=================

``clk`` runs at up to 115 MHz and ``ring_clk`` at up to 25 MHz, unrelated to
each other. The block builds its own trees from the ``clk`` and ``ring_clk``
pins on the south edge. The block's own insertion from the ``clk`` pin to
every flip-flop and SRAM is budgeted at 5.1 ns with 0.8 ns of skew, and
measures 3.29 to 4.02 ns at the slow corner (1.38 to 1.73 ns at fast), so
the chip's tree should deliver ``clk`` to the pin that much ahead of the
logic that exchanges data with the block, or time those ports with the
block's views.

Both resets are active low and may be asserted at any time without a clock.
Each is released inside the block through a two-flop synchronizer on its own
clock. A core reset leaves the stamp SRAM contents undefined, so software
must run the start-up sequence below after each one. A ring reset alone
changes no configuration and does not disturb traffic.

Port timing
===========

Budgets count from the mean clock arrival at the registers inside the block.
Inputs from the model engine (``me_*``) and ``ob_ready`` may arrive up to
3.5 ns after the clock edge, and outputs are valid 4.3 ns after it. Ring
ports have 20 ns either way. Every port is driven by a buffer inside the
block, and the views assume a drive of ``sg13g2_buf_4`` and a load of 20 fF.

Floorplan and power
===================

The model engine's pins are on the west edge within the middle band, the
output block's pins on the east edge within the band, and the clock, resets,
ring and scan pins on the south edge. Signals use Metal1 to Metal5. Supplies
``VDD`` and ``VSS`` are TopMetal2 straps over the whole block, to be joined
by the chip's grid. The static IR drop budget of the block is 1.5% of the
supply a rail at the top plus 1.5% inside a partition.

Software start-up
=================

After every core reset, software must:

1. poll the ring status until ``flush running`` is clear,
2. write all 136 base words and every stamp word (unused ones as zero),
3. issue a flush, which clears ``stamps changed``,
4. set the output shift,
5. issue a fallback build and poll until ``fallback ready`` is set.

``me_ready`` stays low until step 5 has finished. Before each command,
software polls ``mailbox busy``. To change the stamps while steps continue,
software writes the words and then flushes. Rebuilds are held off between
the first write and the flush, and misses are solved from slot 0 meanwhile.

Test
====

In scan shift (``scan_en`` and ``scan_mode`` high, both clocks at 25 MHz) the
block has seven chains. Chains 0 and 1 hold the top's ``clk`` flip-flops,
chains 2 to 5 the ``clk`` flip-flops of ``u_part0`` to ``u_part3``, and chain
6 every ``ring_clk`` flip-flop. The resets must be held inactive during
shift, since the reset synchronizers pass their pins straight through in scan
mode. The SRAMs have no BIST connection: their BIST inputs are tied off.
