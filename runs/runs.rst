====
Runs
====

Every run that decided something, newest last. Setup is at the slow corner
with 5% derates and 0.26 ns uncertainty, hold at the fast corner, in mode
``func``, except where a row names the corner. Figures before the clock tree are with ideal clocks and placement
parasitics. Each run is named by the commit it was made from.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - first-synthesis
     - c2bfa71
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 14,310 and 14,093 logic cells
     - First synthesis and the lane count
   * - trial-place
     - 521c1a6
     - ``solve_part``
     - detailed placement
     - +0.312
     - 0
     - +0.019
     - 
     - 
     - utilization 53.9%
     - Trial placement
   * - trial-place
     - 521c1a6
     - ``atria_ics``
     - detailed placement
     - +0.167
     - 0
     - -0.105
     - 
     - 
     - die 3,478 x 2,200 um
     - Trial placement
   * - signoff-solve_part-2
     - 5089f98
     - ``solve_part``
     - GDS, whole sign-off
     - -0.397
     - -1.12 (6 endpoints)
     - +0.022
     - 0
     - 0
     - 253,194 um2 cells, 56.1%
     - First full pass
   * - signoff-atria_ics-1
     - 5089f98
     - ``atria_ics``
     - GDS, sign-off without DRC
     - -0.228
     - 18 endpoints
     - +0.001
     - 0
     - not run
     - 427,877 um2 cells, die 3,478 x 2,321 um
     - First full pass
   * - flat-1
     - 5089f98
     - both
     - flat timing and clock report
     - -0.358
     - -7.683
     - -0.032
     - 
     - 
     - skew 1.39 ns, insertion 4.03 ns
     - First full pass
   * - signoff-solve_part-3
     - a372606
     - ``solve_part``
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.748
     - 0
     - +0.055
     - 0
     - 0
     - 257,852 um2 cells, 53.9%
     - Partition at the frozen outline
   * - signoff-atria_ics-2
     - a5ea861 and the RECORD switch of b1e3659
     - ``atria_ics``
     - GDS, whole sign-off (``make signoff``)
     - +0.393
     - 0
     - -0.108 (slow)
     - 0
     - 0
     - die 3,668 x 2,306 um
     - Top at the frozen outline
   * - flat-2
     - the checks of b1e3659
     - both
     - clock report and flat timing of ``make signoff``, on the first ECO's netlist against the routed layout's extraction (both fail: 169 drivers without parasitics; skew)
     - 
     - 
     - 
     - 
     - 
     - skew 1.105 ns, insertion 4.04 ns
     - Top at the frozen outline
   * - signoff-solve_part-4
     - a5ea861 and the RECORD switch of b1e3659
     - ``solve_part``
     - GDS, whole sign-off (``make signoff``): SIGNOFF PASS
     - +0.748
     - 0
     - +0.055
     - 0
     - 0
     - 257,852 um2 cells, 53.9%
     - Partition at the frozen outline
   * - signoff-solve_part-5
     - 098305c
     - ``solve_part``
     - GDS, whole sign-off (``make signoff RECORD=1``): SIGNOFF PASS
     - +0.748
     - 0
     - +0.055
     - 0
     - 0
     - 257,852 um2 cells, 53.9%
     - Partition at the frozen outline
   * - signoff-atria_ics-3
     - 098305c
     - ``atria_ics``
     - GDS after the ECO, whole sign-off (``make signoff RECORD=1``): SIGNOFF PASS
     - +0.349
     - 0
     - +0.043
     - 0
     - 0
     - 475,191 um2 top cells, die 3,668 x 2,306 um
     - Top at the frozen outline
   * - flat-3
     - 098305c
     - both
     - flat timing, clock report, scan shift, reset X check, floorplan targets: all pass
     - +0.270
     - 0
     - +0.043
     - 
     - 
     - skew 0.737 ns, insertion 4.023 ns
     - Top at the frozen outline
   * - trial clock branch
     - 8760b4d with the clock changes
     - ``atria_ics``
     - first detailed route from the placement of ``signoff-atria_ics-3``, extracted
     - 
     - 
     - 
     - 0
     - 
     - skew 0.543 ns, insertion 2.692 ns, pins 0.807 to 0.811 ns
     - Partition clock branch
   * - clean-1
     - 8760b4d
     - both
     - ``make signoff`` from an empty build: stopped at the top's global route
     - 
     - 
     - 
     - 87
     - 
     - partition as before
     - Sign-off from an empty build
   * - signoff-solve_part-6
     - d0e154c
     - ``solve_part``
     - ``make signoff`` from an empty build (clean-2): SIGNOFF FAIL, slack
     - +0.719
     - 0
     - -0.013
     - 0
     - 0
     - utilization 53.7%
     - Sign-off from an empty build
   * - signoff-atria_ics-4
     - d0e154c
     - ``atria_ics``
     - ``make signoff`` from an empty build (clean-2): SIGNOFF FAIL, electrical and levels
     - +0.075
     - 0
     - +0.103
     - 0
     - 0
     - 2 SRAM outputs at 73 and 70 fF
     - Sign-off from an empty build
   * - flat-4
     - d0e154c
     - both
     - flat timing FAIL (hold), clock report, scan shift, reset X check, floorplan targets pass
     - +0.075
     - 0
     - -0.005
     - 
     - 
     - skew 0.539 ns, insertion 2.772 ns
     - Sign-off from an empty build
   * - signoff-solve_part-7
     - dd96d8e
     - ``solve_part``
     - ``make signoff`` from an empty build (clean-3): SIGNOFF PASS
     - +0.719
     - 0
     - +0.052
     - 0
     - 0
     - utilization 53.7%
     - Sign-off from an empty build
   * - signoff-atria_ics-5
     - dd96d8e
     - ``atria_ics``
     - ``make signoff`` from an empty build (clean-3): SIGNOFF PASS
     - +0.135
     - 0
     - +0.103
     - 0
     - 0
     - 467,881 um2 top cells, die 3,668 x 2,306 um
     - Sign-off from an empty build
   * - flat-5
     - dd96d8e
     - both
     - flat timing, clock report, scan shift, reset X check, floorplan targets: all pass
     - +0.135
     - 0
     - +0.060
     - 
     - 
     - skew 0.543 ns, insertion 2.776 ns
     - Sign-off from an empty build
   * - spares
     - 2f2a745
     - ``solve_part``
     - GDS, whole sign-off: SIGNOFF FAIL on ``record`` alone
     - +0.069
     - 0
     - +0.060
     - 0
     - 0
     - 258,285 um2 cells, 53.9%, 183 spare cells and ties
     - Spare cells at both levels
   * - spares
     - 2f2a745
     - ``atria_ics``
     - detailed placement
     - +0.073
     - 0
     - -0.395
     - 
     - 
     - 188 spare cells and ties in 4 islands
     - Spare cells at both levels
   * - rebuild-1.0
     - 197170d
     - both
     - ``make signoff`` from an empty build: partition SIGNOFF PASS, top SIGNOFF FAIL on ``electrical`` (work SRAM ``B_ADDR[1]`` 0.610 ns); every database equal to the other machine's
     - +0.143
     - 0
     - +0.083
     - 0
     - 0
     - top IR 0.131%, 0.463% fed at the strap ends
     - Release 1.1
   * - candidate-1
     - 3058f52
     - both
     - ``make signoff`` from an empty build: partition passes every check but ``record`` (cell area +2.2%, run without ``--record``); top ECO stopped on seven delay cells off the site grid (DPL-0033), and with that mended by hand, top ``electrical`` failed (tag SRAM ``A_DIN[1]`` 0.996 ns)
     - +0.567
     - 0
     - +0.051
     - 0
     - 0
     - partition 261,600 um2 cells; strict antenna 2 gates over 200, none over 220
     - Release 1.1
   * - signoff-solve_part-8
     - fd9230a
     - ``solve_part``
     - ``make signoff`` from an empty build (1.1 candidate 5): SIGNOFF PASS; ``--release`` PASS
     - +0.685
     - 0
     - +0.062
     - 0
     - 0
     - 260,983 um2 cells, 54.1%, 144 spares; strict antenna 8 over 200, 2 over 220
     - Release 1.1
   * - signoff-atria_ics-6
     - d36e015 (the top's antenna stage added to the same build)
     - ``atria_ics``
     - GDS after the ECO and the antenna stage, whole sign-off: SIGNOFF PASS
     - +0.333
     - 0
     - +0.119
     - 0
     - 0
     - 460,691 um2 cells, IR 0.504% from the strap ends; strict antenna 57 over 200, 48 over 220
     - Release 1.1
   * - flat-6
     - 91d5ce0 (flat timing script), same build
     - both
     - flat timing, clock report, scan shift, reset X check, floorplan targets, electrical margins: all pass
     - +0.398
     - 0
     - +0.063
     - 
     - 
     - skew 0.490 ns, insertion 2.722 ns
     - Release 1.1
   * - signoff-solve_part-9
     - f1e46b2 (design and flow of d2de2dd)
     - ``solve_part``
     - ``make signoff`` from an empty build (release 1.1): SIGNOFF PASS; ``--release`` PASS; each input's diode joined on its pin's layer (``make diode-joins``)
     - +0.515
     - 0
     - +0.055
     - 0
     - 0
     - 261,280 um2 cells, 54.1%, 144 spares; strict antenna 4 over 200, none over 220
     - Release 1.1
   * - signoff-atria_ics-7
     - f1e46b2, same build
     - ``atria_ics``
     - GDS after the ECO and the antenna stage, whole sign-off: SIGNOFF PASS; ``--release`` PASS; hand-off trial PASS
     - +0.300
     - 0
     - +0.063
     - 0
     - 0
     - 463,351 um2 cells, IR 0.485% from the strap ends; strict antenna 4 over 200 (all inside the partition), none over 220
     - Release 1.1
   * - flat-7
     - f1e46b2, same build
     - both
     - flat timing, clock report, scan shift, reset X check, floorplan targets, electrical margins, diode joins: all pass
     - +0.366
     - 0
     - +0.058
     - 
     - 
     - skew 0.539 ns, insertion 2.728 ns
     - Release 1.1
   * - rebuild-1.1-b
     - 1a796b8 (``v1.1``), this machine
     - both
     - ``make signoff THREADS=8 RECORD=1`` from an empty build: SIGNOFF PASS at both levels, own checks pass; parts from the release at the partition's place.odb (41c7b0dc), exactly as on the other machine
     - +0.368 (top)
     - 0
     - +0.072 (top)
     - 0
     - 0
     - flat +0.409 ns, clock insertion 2.950 ns, skew 0.587 ns
     - Release 1.1 rebuilt as the ECO's base
   * - split-1
     - 6a7cf9d (mirroring in a run of its own)
     - both
     - ``make gds-atria_ics THREADS=8`` from an empty build: equal to the release through cts.odb at both levels, and in every GDS, view and netlist; databases differ in bytes from grt.odb on
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1 rebuilt as the ECO's base
   * - eco1-dev-1
     - 15f8618 (ECO script), on split-1
     - ``atria_ics``
     - ECO by hand and its sign-off: 0 routing and 0 antenna violations, 9 masks; all checks pass but ``frozen`` (the used flop on the clock tree, then excepted) and ``lvs`` (no partition sign-off in that build); stopped in the kit's extra DRC rules
     - +0.295
     - 0
     - +0.063
     - 0
     - 0
     - strict antenna 4 over 200, none over 220
     - Release 1.2
   * - signoff-solve_part-10
     - 0ad7b7f, ECO files at 612c29a (release 1.2's run of record)
     - ``solve_part``
     - ``make signoff THREADS=8 RECORD=1`` from an empty build: SIGNOFF PASS; views and GDS equal release 1.1's
     - +0.515
     - 0
     - +0.055
     - 0
     - 0
     - 261,280 um2 cells, 54.1%, 144 spares
     - Release 1.2
   * - signoff-atria_ics-8
     - same run
     - ``atria_ics``
     - release 1.1's top rebuilt, whole sign-off: SIGNOFF PASS; GDS and netlist equal release 1.1's
     - +0.300
     - 0
     - +0.063
     - 0
     - 0
     - 463,351 um2 cells, IR 0.485%
     - Release 1.2
   * - flat-8
     - same run
     - both
     - own checks on release 1.1's top: all pass
     - +0.366
     - 0
     - +0.058
     - 
     - 
     - skew 0.539 ns, insertion 2.728 ns
     - Release 1.2
   * - signoff-atria_ics_eco1-1
     - same run
     - ``atria_ics`` (ECO)
     - base check open (databases only), ECO, whole sign-off on signoff/atria_ics_eco1.toml: SIGNOFF PASS, 30 checks, ``equiv`` with the patched RTL, ``frozen`` with 0 cells changed and 39 nets rerouted
     - +0.295
     - 0
     - +0.063
     - 0
     - 0
     - 463,351 um2 cells, IR 0.484%, 12 spares used, 9 masks changed; strict antenna 4 over 200, none over 220
     - Release 1.2
   * - flat-eco1-1
     - same run
     - both (ECO'd top)
     - own checks on the ECO'd top with the used-spare list: all pass
     - +0.361
     - 0
     - +0.058
     - 
     - 
     - skew 0.539 ns, insertion 2.728 ns, 9,218 flops with the used one
     - Release 1.2
   * - trial-8ns
     - 8293046
     - both
     - release 1.2's layouts timed at 8.000 ns with sign-off's extraction, then both levels through the clock tree and global route at 8.000 ns
     - 1.2: -0.448 top, -0.180 partition; trial after each repair: +0.297 top, +0.447 partition at global route
     - 
     - 
     - 0
     - 
     - 
     - Trial at 8.000 ns
   * - calibration-1
     - e06cfe7
     - both
     - wire resistance and capacitance per layer fitted to release 1.2's sign-off extraction
     - 
     - 
     - 
     - 
     - 
     - clock at global route within 0.03 ns of extraction (was 0.6 ns late)
     - Wire estimates calibrated
   * - signoff-solve_part-11
     - 06e6d85 (release 2.0's run of record)
     - ``solve_part``
     - ``make signoff THREADS=8 RECORD=1`` from an empty build at 8.000 ns: SIGNOFF PASS, 28 checks, the grade's goals among them
     - +0.276
     - 0
     - +0.054
     - 0
     - 0
     - 262,186 um2 cells, 54.1%, IR 0.087%, 6.23 mW; strict antenna 0 over 200
     - Release 2.0
   * - signoff-atria_ics-9
     - same run
     - ``atria_ics``
     - whole sign-off at 8.000 ns: SIGNOFF PASS, 29 checks
     - +0.179
     - 0
     - +0.074
     - 0
     - 0
     - 461,023 um2 cells, IR 0.558%, 41.24 mW; strict antenna 2 over 200, none over 220
     - Release 2.0
   * - flat-9
     - same run
     - both
     - own checks at 8.000 ns: all pass
     - +0.179
     - 0
     - +0.067
     - 
     - 
     - skew 0.539 ns, insertion 2.716 ns
     - Release 2.0
   * - signoff-solve_part-12
     - ab76374 (release 2.0.1's run of record)
     - ``solve_part``
     - ``make signoff THREADS=8 RECORD=1`` from an empty build at 8.000 ns: SIGNOFF PASS, 28 checks; every stage the same as release 2.0's by ``make base-check``
     - +0.276
     - 0
     - +0.054
     - 0
     - 0
     - 262,186 um2 cells, 54.1%, IR 0.087%, 6.23 mW; strict antenna 0 over 200
     - Release 2.0.1
   * - signoff-atria_ics-10
     - same run
     - ``atria_ics``
     - whole sign-off at 8.000 ns: SIGNOFF PASS, 29 checks
     - +0.198
     - 0
     - +0.105
     - 0
     - 0
     - 454,204 um2 cells, IR 0.564%, 41.76 mW; strict antenna 0 over 200
     - Release 2.0.1
   * - flat-10
     - same run
     - both
     - own checks at 8.000 ns, flat setup and hold at both corners: all pass
     - +0.200
     - 0
     - +0.067 (fast), +0.288 (slow)
     - 
     - 
     - skew 0.589 ns, insertion 2.832 ns
     - Release 2.0.1
