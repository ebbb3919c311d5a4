====
Runs
====

Every run that decided something, newest last. Setup is at the slow corner
with 5% derates and 0.26 ns uncertainty, hold at the fast corner, in mode
``func``. Figures before the clock tree are with ideal clocks and placement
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
