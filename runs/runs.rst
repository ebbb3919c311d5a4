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
