====
Runs
====

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV; hold is at the fast corner. "Ideal" means
before the clock tree. Each row has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS core_clk (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - r01
     - 9b17f8b
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 514,887 um2 cells, 611,390 um2 SRAM, core 2.449 mm2 at 46.0%
   * - r02
     - 9b17f8b
     - placement, trial global route
     - -0.041 placed (ideal), -0.876 at trial route
     - -0.114 placed, -52.7 at trial route
     - not run
     - 0
     - not run
     - 45,192 cells, 49.2%
   * - r02
     - fcf8f77
     - placement
     - -0.004 (ideal)
     - -0.004
     - not run
     - not run
     - not run
     - 49.2%
